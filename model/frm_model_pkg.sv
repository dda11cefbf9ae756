// ============================================================================
// frm_model_pkg.sv
// Reference model of lines, mapping and add bus
// ============================================================================

package frm_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int CHANNELS        = frm_pkg::CHANNELS;
  localparam int PARTS           = frm_pkg::PARTS;
  localparam int ALL_CHANNELS    = PARTS * CHANNELS;
  localparam int COUNTERS        = 8;

  // DS3 M-frame
  localparam int MFRAME_BITS     = 4760;
  localparam int SUBFRAME_BITS   = 680;
  localparam int BLOCK_BITS      = 85;

  // E3 frame
  localparam int E3_FRAME_BITS   = 1536;
  localparam logic [9:0] E3_FAS  = 10'b1111010000;

  // Egress frames
  localparam int DS3_BYTES       = 783;
  localparam int E3_BYTES        = 774;
  localparam int SPE_COLUMNS     = 87;
  localparam int VC3_COLUMNS     = 85;
  localparam int TUG3_COLUMNS    = 86;
  localparam int VC3_BYTES       = 765;
  localparam int ROWS            = 9;
  localparam int C_BITS          = 5;
  localparam int FRAME_CYCLES    = 16625;

  // Line rates in bytes per 125 us
  localparam int DS3_LINE_BYTES  = 699;
  localparam int E3_LINE_BYTES   = 537;

  // Multiplexer buffer
  localparam int MUX_DEPTH       = 16;

  // Counter index
  localparam int COUNT_F         = 0;
  localparam int COUNT_M         = 1;
  localparam int COUNT_P         = 2;
  localparam int COUNT_CP        = 3;
  localparam int COUNT_FEBE      = 4;
  localparam int COUNT_FEAC      = 5;
  localparam int COUNT_ALARM     = 5;
  localparam int COUNT_OOF       = 6;
  localparam int COUNT_SPACING   = 7;

  // Payload kinds
  localparam int PAYLOAD_RANDOM  = 0;
  localparam int PAYLOAD_PATTERN = 1;

  // Bits that must match before a recovered stream counts as found
  localparam int MATCH_BITS      = 1024;
  localparam int HISTORY_BYTES   = 24000;

  // All-ones information bits just before a data S bit that mark the row as
  // AIS there, so that S must be 1 too. Random payload gives such a run by
  // chance once in 2**48 rows.
  localparam int AIS_RUN_BITS    = 48;

  // ==========================================================================
  // Row layouts
  // ==========================================================================

  // Kinds of envelope bits
  localparam int KIND_R          = 0;
  localparam int KIND_I          = 1;
  localparam int KIND_C          = 2;
  localparam int KIND_O          = 3;
  localparam int KIND_S          = 4;

  // Bytes are written bit 7 first. C and S belong to the first opportunity
  // (the DS3 S bit, or S1 of E3), D and T are C2 and S2 of E3.
  function automatic int pattern_kind(string pattern, int position, output int opportunity);
    opportunity = 0;
    case (pattern[position])
      "I":     return KIND_I;
      "C":     return KIND_C;
      "O":     return KIND_O;
      "S":     return KIND_S;
      "D": begin
        opportunity = 1;
        return KIND_C;
      end
      "T": begin
        opportunity = 1;
        return KIND_S;
      end
      default: return KIND_R;
    endcase
  endfunction

  // DS3 row by SPE column 2 to 87, the same in all nine rows (Telcordia
  // GR-253-CORE, asynchronous DS3 mapping into the STS-1 SPE; ITU-T G.707
  // clause 10.1.2.1)
  function automatic string ds3_byte(int column);
    case (column)
      2, 3, 30, 31, 59, 60: return "RRRRRRRR";
      4:                    return "RRCIIIII";
      32:                   return "CCRRRRRR";
      61:                   return "CCRROORS";
      default:              return "IIIIIIII";
    endcase
  endfunction

  // E3 subframe row 0 to 2 by C-3 column 1 to 84 (ITU-T G.707 clause
  // 10.1.2.2, Figure 10-5, asynchronous mapping of 34 368 kbit/s)
  function automatic string e3_byte(int subframe_row, int column);
    if (subframe_row == 2)
      case (column)
        81: return "RRRRRRRR";
        82: return "RRRRRRRS";
        83: return "TIIIIIII";
        default: ;
      endcase
    case (column)
      1, 5, 9, 13, 17, 18, 22, 26, 30, 34, 38:         return "RRRRRRRR";
      43, 47, 51, 55, 59, 60, 64, 68, 72, 76, 80:      return "RRRRRRRR";
      39, 81:                                          return "RRRRRRCD";
      default:                                         return "IIIIIIII";
    endcase
  endfunction

  // Kinds and opportunities by mode, subframe row, column and bit, built
  // once from the tables above
  bit  layout_built = 0;
  byte layout_kind [2][3][SPE_COLUMNS + 1][8];
  bit  layout_set [2][3][SPE_COLUMNS + 1][8];

  function automatic void build_layout();
    int opportunity;
    for (int row = 0; row < 3; row++)
      for (int column = 2; column <= SPE_COLUMNS; column++)
        for (int position = 0; position < 8; position++) begin
          layout_kind[0][row][column][position] = byte'(pattern_kind(ds3_byte(column), position, opportunity));
          layout_set[0][row][column][position]  = 1'(opportunity);
          if (column <= VC3_COLUMNS) begin
            layout_kind[1][row][column][position] = byte'(pattern_kind(e3_byte(row, column - 1), position, opportunity));
            layout_set[1][row][column][position]  = 1'(opportunity);
          end
        end
    layout_built = 1;
  endfunction

  // Kind of bit `position` (0 is bit 7) of envelope row `row` (0 to 8) and
  // column `column` (2 to 87 of the SPE, or 2 to 85 of the VC-3)
  function automatic int row_bit(bit e3, int row, int column, int position, output int opportunity);
    int mode;
    if (!layout_built)
      build_layout();
    mode        = e3 ? 1 : 0;
    opportunity = int'(layout_set[mode][row % 3][column][position]);
    return int'(layout_kind[mode][row % 3][column][position]);
  endfunction

  // An E3 subframe's C bits span three rows, a DS3 row's only its own
  function automatic bit period_start(bit e3, int row);
    return !e3 || row % 3 == 0;
  endfunction

  // Envelope row and column (1 is the path overhead) of byte k of a frame,
  // or 0 for the TU-3 pointer column
  function automatic bit envelope_place(bit e3, int pointer, int k, output int row, output int column);
    int index;
    if (!e3) begin
      if (pointer > DS3_BYTES - 1)
        pointer = 0;
      index  = (k - pointer + DS3_BYTES) % DS3_BYTES;
      row    = index / SPE_COLUMNS;
      column = index % SPE_COLUMNS + 1;
      return 1;
    end
    if (pointer > VC3_BYTES - 1)
      pointer = 0;
    row    = 0;
    column = 0;
    if (k % TUG3_COLUMNS == 0)
      return 0;
    index  = ((k / TUG3_COLUMNS) * VC3_COLUMNS + k % TUG3_COLUMNS - 1 - pointer + VC3_BYTES) % VC3_BYTES;
    row    = index / VC3_COLUMNS;
    column = index % VC3_COLUMNS + 1;
    return 1;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Line sources
  // ==========================================================================

  class line_source;
    random_source random;
    bit           e3;
    int           payload;
    int           pattern_bit;
    logic [31:0]  random_word;
    int           random_left;
    longint       bits_sent;
    longint       frames;
    int           expected [COUNTERS];

    function new(logic [63:0] seed, int kind);
      random      = new(seed);
      payload     = kind;
      pattern_bit = random.below(32);
      random_left = 0;
      bits_sent   = 0;
      frames      = 0;
      e3          = 0;
      clear_expected();
    endfunction

    function void clear_expected();
      for (int k = 0; k < COUNTERS; k++)
        expected[k] = 0;
    endfunction

    function bit payload_bit();
      bit value;
      if (payload == PAYLOAD_PATTERN) begin
        // 0xFFFF0000 sent most significant bit first
        value       = (pattern_bit < 16);
        pattern_bit = (pattern_bit + 1) % 32;
      end else begin
        if (random_left == 0) begin
          random_word = random.next();
          random_left = 32;
        end
        random_left--;
        value = random_word[random_left];
      end
      return value;
    endfunction

    virtual function bit next_bit();
      return payload_bit();
    endfunction

    function logic [7:0] next_byte();
      logic [7:0] value;
      for (int i = 7; i >= 0; i--)
        value[i] = next_bit();
      bits_sent += 8;
      return value;
    endfunction
  endclass

  // DS3 M-frame in C-bit parity format
  class ds3_line extends line_source;
    int          position;

    // Parity of the information bits: as generated, and as sent
    bit          parity_source;
    bit          parity_line;
    bit          last_parity_source;
    bit          last_parity_line;

    // Injection requests for the next M-frame, and standing ones
    int          f_once;
    int          f_every;
    bit          m_once;
    bit          p_once;
    bit          cp_once;
    bit          febe_once;
    bit          info_once;
    bit          remote_alarm;
    bit          feac_queue [$];

    // Injections of this M-frame
    int          f_flips;
    bit          m_flip;
    bit          p_flip;
    bit          cp_flip;
    bit          febe_flip;
    bit          info_flip;
    int          info_target;
    int          info_seen;
    bit          feac_bit;

    // Reference monitor of this M-frame
    bit          m_wrong;
    bit          p_wrong;
    bit          cp_wrong;
    bit          febe_wrong;
    logic [15:0] feac_history;

    function new(logic [63:0] seed, int kind);
      super.new(seed, kind);
      position           = random.below(MFRAME_BITS);
      parity_source      = 0;
      parity_line        = 0;
      last_parity_source = 0;
      last_parity_line   = 0;
      f_once             = 0;
      f_every            = 0;
      m_once             = 0;
      p_once             = 0;
      cp_once            = 0;
      febe_once          = 0;
      info_once          = 0;
      remote_alarm       = 0;
      f_flips            = 0;
      m_flip             = 0;
      p_flip             = 0;
      cp_flip            = 0;
      febe_flip          = 0;
      info_flip          = 0;
      info_target        = 0;
      info_seen          = 0;
      feac_bit           = 1;
      m_wrong            = 0;
      p_wrong            = 0;
      cp_wrong           = 0;
      febe_wrong         = 0;
      feac_history       = '1;
    endfunction

    // FEAC code word 0 d5..d0 0 11111111, first bit first, one bit per M-frame
    function void send_feac(logic [5:0] code);
      feac_queue.push_back(1'b0);
      for (int i = 5; i >= 0; i--)
        feac_queue.push_back(code[i]);
      feac_queue.push_back(1'b0);
      for (int i = 0; i < 8; i++)
        feac_queue.push_back(1'b1);
    endfunction

    function void begin_mframe();
      f_flips     = f_once + f_every;
      m_flip      = m_once;
      p_flip      = p_once;
      cp_flip     = cp_once;
      febe_flip   = febe_once;
      info_flip   = info_once;
      info_target = random.below(MFRAME_BITS - 56);
      info_seen   = 0;
      f_once      = 0;
      m_once      = 0;
      p_once      = 0;
      cp_once     = 0;
      febe_once   = 0;
      info_once   = 0;
      feac_bit    = 1;
      if (feac_queue.size() > 0)
        feac_bit = feac_queue.pop_front();
      m_wrong     = 0;
      p_wrong     = 0;
      cp_wrong    = 0;
      febe_wrong  = 0;
    endfunction

    function void end_mframe();
      if (m_wrong)
        expected[COUNT_M]++;
      if (p_wrong)
        expected[COUNT_P]++;
      if (cp_wrong)
        expected[COUNT_CP]++;
      if (febe_wrong)
        expected[COUNT_FEBE]++;
      last_parity_source = parity_source;
      last_parity_line   = parity_line;
      parity_source      = 0;
      parity_line        = 0;
      frames++;
    endfunction

    function bit overhead_bit(int subframe, int slot);
      bit value;
      bit correct;

      // F bits 1, 0, 0, 1 in the odd slots
      if (slot % 2 == 1) begin
        correct = (slot == 1 || slot == 7);
        value   = correct;
        if (slot == 1 && subframe < f_flips)
          value = ~value;
        if (value != correct)
          expected[COUNT_F]++;
        return value;
      end

      // X, P and M bits
      if (slot == 0) begin
        if (subframe < 2)
          return ~remote_alarm;
        if (subframe < 4) begin
          value = last_parity_source ^ p_flip;
          if (value != last_parity_line)
            p_wrong = 1;
          return value;
        end
        correct = (subframe == 5);
        value   = correct ^ (m_flip && subframe == 5);
        if (value != correct)
          m_wrong = 1;
        return value;
      end

      // C bits
      case (subframe)
        0: begin
          if (slot != 6)
            return 1'b1;
          feac_history = {feac_history[14:0], feac_bit};
          if (!feac_history[15] && !feac_history[8] && feac_history[7:0] == 8'hFF)
            expected[COUNT_FEAC]++;
          return feac_bit;
        end
        2: begin
          value = last_parity_source ^ cp_flip;
          if (value != last_parity_line)
            cp_wrong = 1;
          return value;
        end
        3: begin
          value = !(febe_flip && slot == 2);
          if (!value)
            febe_wrong = 1;
          return value;
        end
        default:
          return 1'b1;
      endcase
    endfunction

    virtual function bit next_bit();
      int subframe;
      int in_subframe;
      bit value;
      bit clean;

      if (position == 0)
        begin_mframe();
      subframe = position / SUBFRAME_BITS;
      in_subframe   = position % SUBFRAME_BITS;

      if (in_subframe % BLOCK_BITS == 0) begin
        value = overhead_bit(subframe, in_subframe / BLOCK_BITS);
      end else begin
        // An injected information bit leaves the parity as generated
        clean          = payload_bit();
        parity_source ^= clean;
        value          = clean ^ (info_flip && info_seen == info_target);
        parity_line   ^= value;
        info_seen++;
      end

      position++;
      if (position == MFRAME_BITS) begin
        end_mframe();
        position = 0;
      end
      return value;
    endfunction
  endclass

  // E3 frame of G.751
  class e3_line extends line_source;
    int          position;
    int          fas_count;
    bit          alarm;
    bit          fas_flip;
    int          fas_bit;
    bit          fas_wrong;

    // Alignment signals planted in the payload, by first stream bit
    longint      stream_bit;
    longint      plant_at [$];

    // Reference framer: a found signal, then two more 1,536 bits apart
    logic [9:0]  recent;
    int          found;
    longint      expected_end;
    longint      framed_bit;

    function new(logic [63:0] seed, int kind);
      super.new(seed, kind);
      e3           = 1;
      position     = random.below(E3_FRAME_BITS);
      fas_count    = 0;
      alarm        = 0;
      fas_flip     = 0;
      fas_bit      = 0;
      fas_wrong    = 0;
      stream_bit   = 0;
      recent       = '0;
      found        = 0;
      expected_end = 0;
      framed_bit   = -1;
    endfunction

    function bit planted(output bit value);
      foreach (plant_at[i])
        if (stream_bit >= plant_at[i] && stream_bit < plant_at[i] + 10) begin
          value = E3_FAS[9 - int'(stream_bit - plant_at[i])];
          return 1;
        end
      value = 0;
      return 0;
    endfunction

    // In frame at the A bit of the third consecutive signal. A miss frees
    // the search for the next signal that ends after the missed one.
    function void frame_search(bit value);
      bit word;
      recent = {recent[8:0], value};
      word   = (recent == E3_FAS) && stream_bit >= 9;
      if (framed_bit >= 0)
        return;
      if (found > 0 && stream_bit == expected_end) begin
        if (word) begin
          found++;
          expected_end += E3_FRAME_BITS;
          if (found == 3)
            framed_bit = stream_bit + 1;
        end else begin
          found = 0;
        end
      end else if (found == 0 && word) begin
        found        = 1;
        expected_end = stream_bit + E3_FRAME_BITS;
      end
    endfunction

    virtual function bit next_bit();
      bit value;
      bit correct;

      if (position == 0) begin
        fas_flip  = (fas_count > 0);
        if (fas_count > 0)
          fas_count--;
        fas_bit   = random.below(10);
        fas_wrong = 0;
      end

      if (position < 10) begin
        correct = E3_FAS[9 - position];
        value   = correct ^ (fas_flip && position == fas_bit);
        if (value != correct)
          fas_wrong = 1;
      end else if (position == 10) begin
        value = alarm;
        if (alarm)
          expected[COUNT_ALARM]++;
      end else if (position == 11) begin
        value = 1'b1;
      end else begin
        value = payload_bit();
        if (planted(correct))
          value = correct;
      end

      frame_search(value);
      stream_bit++;
      position++;
      if (position == E3_FRAME_BITS) begin
        if (fas_wrong)
          expected[COUNT_F]++;
        frames++;
        position = 0;
      end
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Demapper of one channel's egress frames
  // ==========================================================================

  class demapper;
    bit         e3;
    int         pointer;
    int         position;
    bit         tracking;
    bit         bip_valid;
    bit         bip_cut;
    bit         bip_initial;
    bit         bip_first;
    logic [7:0] bip_running;
    logic [7:0] bip_previous;
    int         control_ones [2];
    int         control_count [2];
    int         ones_run;
    bit         info [$];
    string      name;
    int         problem_count;
    int         printed;
    longint     rows;
    longint     stuffed_rows;
    longint     ais_rows;
    longint     ais_second;   // of the AIS rows, E3 S2 opportunities
    longint     first_b3_checks;

    function new();
      name          = "demapper";
      problem_count = 0;
      printed       = 0;
      e3           = 0;
      pointer      = 0;
      rows         = 0;
      stuffed_rows = 0;
      ais_rows     = 0;
      ais_second   = 0;
      first_b3_checks = 0;
      restart();
    endfunction

    // A pointer out of range is taken as 0
    function void configure(bit mode_e3, int configured_pointer);
      e3      = mode_e3;
      pointer = configured_pointer;
      if (!e3 && pointer > DS3_BYTES - 1)
        pointer = 0;
      if (e3 && pointer > VC3_BYTES - 1)
        pointer = 0;
      restart();
    endfunction

    function void restart();
      position     = 0;
      tracking     = 0;
      bip_valid    = 0;
      bip_cut      = 0;
      bip_initial  = 0;
      bip_first    = 0;
      bip_running  = 0;
      bip_previous = 0;
      ones_run     = 0;
      new_period();
    endfunction

    function void new_period();
      foreach (control_ones[i]) begin
        control_ones[i]  = 0;
        control_count[i] = 0;
      end
    endfunction

    // The next frame is the channel's first since its initialization, so
    // the first B3 covers every envelope byte before the first J1. Only a
    // configuration change promises that, since after a core reset or BIST
    // the first frame may be dropped whole.
    function void from_initialization();
      bip_initial = 1;
      bip_running = 0;
    endfunction

    // A frame cut short leaves its last row unfinished, and the B3 that
    // covers the cut is not checked
    function void cut();
      new_period();
      bip_cut = 1;
    endfunction

    function void problem(string text);
      problem_count++;
      printed++;
      if (printed <= 8)
        $display("ERROR %s: %s", name, text);
    endfunction

    function void new_frame();
      position = 0;
    endfunction

    function void take(logic [7:0] value);
      if (e3)
        take_tug3(value);
      else
        take_sts1(value);
      position++;
    endfunction

    // STS-1 payload capacity, 87 columns
    function void take_sts1(logic [7:0] value);
      int index;
      index = (position - pointer + DS3_BYTES) % DS3_BYTES;
      envelope_byte(index, value, DS3_BYTES, SPE_COLUMNS);
    endfunction

    // TUG-3: pointer column, then the VC-3 over 85 columns
    function void take_tug3(logic [7:0] value);
      int row_index;
      int column;
      int index;
      logic [7:0] wanted;

      row_index = position / TUG3_COLUMNS;
      column    = position % TUG3_COLUMNS;
      if (column == 0) begin
        case (row_index)
          0:       wanted = {4'b0110, 2'b10, 2'(pointer >> 8)};
          1:       wanted = 8'(pointer);
          default: wanted = 8'h00;
        endcase
        if (value != wanted)
          problem($sformatf("TUG-3 row %0d column 1 is %02h, expected %02h", row_index, value, wanted));
        return;
      end
      index = (row_index * VC3_COLUMNS + column - 1 - pointer + VC3_BYTES) % VC3_BYTES;
      envelope_byte(index, value, VC3_BYTES, VC3_COLUMNS);
    endfunction

    function void envelope_byte(int index, logic [7:0] value, int size, int columns);
      int row_index;
      int column;

      if (index == 0) begin
        bip_valid    = (tracking || bip_initial) && !bip_cut;
        bip_first    = !tracking && bip_initial;
        bip_initial  = 0;
        bip_cut      = 0;
        bip_previous = bip_running;
        bip_running  = 0;
        tracking     = 1;
      end
      if (!tracking) begin
        if (bip_initial)
          bip_running ^= value;
        return;
      end
      bip_running ^= value;

      row_index = index / columns;
      column    = index % columns + 1;
      if (column == 1) begin
        path_overhead(row_index, value);
        rows++;
        if (period_start(e3, row_index))
          new_period();
      end else begin
        payload_byte(row_index, column, value);
      end
    endfunction

    function void path_overhead(int row_index, logic [7:0] value);
      logic [7:0] wanted;
      case (row_index)
        1:       wanted = bip_previous;
        2:       wanted = 8'h04;
        default: wanted = 8'h00;
      endcase
      if (row_index == 1 && !bip_valid)
        return;
      if (row_index == 1 && bip_first) begin
        bip_first = 0;
        first_b3_checks++;
        if (value != wanted)
          problem($sformatf("first B3 since initialization is %02h, expected %02h over the envelope bytes before the first J1",
                            value, wanted));
        return;
      end
      if (value != wanted)
        problem($sformatf("path overhead row %0d is %02h, expected %02h", row_index, value, wanted));
    endfunction

    // R, O, C and S bits in their places, information bits in order
    function void payload_byte(int row_index, int column, logic [7:0] value);
      int kind;
      int opportunity;
      bit value_bit;

      for (int position = 0; position < 8; position++) begin
        kind      = row_bit(e3, row_index, column, position, opportunity);
        value_bit = value[7 - position];
        case (kind)
          KIND_I: begin
            info.push_back(value_bit);
            ones_run = value_bit ? ones_run + 1 : 0;
          end
          KIND_C: begin
            control_ones[opportunity]  += value_bit;
            control_count[opportunity] += 1;
          end
          KIND_S:
            opportunity_bit(row_index, column, opportunity, value_bit);
          default:
            if (value_bit)
              problem($sformatf("row %0d column %0d bit %0d is 1, a fixed-stuff or O bit", row_index + 1, column, 7 - position));
        endcase
      end
    endfunction

    // Every C bit of an opportunity agrees. Once they have made it an
    // information bit, a loss of frame before it must send it as 1 with the
    // rest of the AIS.
    function void opportunity_bit(int row_index, int column, int opportunity, bit value);
      if (control_count[opportunity] != C_BITS) begin
        problem($sformatf("row %0d column %0d: %0d C bits before the opportunity, expected %0d",
                          row_index + 1, column, control_count[opportunity], C_BITS));
        return;
      end
      if (control_ones[opportunity] == C_BITS) begin
        stuffed_rows++;
        if (value)
          problem($sformatf("row %0d column %0d: stuff opportunity with C bits 11111 is 1", row_index + 1, column));
        return;
      end
      if (control_ones[opportunity] != 0) begin
        problem($sformatf("row %0d column %0d: C bits disagree, %0d of %0d are 1",
                          row_index + 1, column, control_ones[opportunity], C_BITS));
        return;
      end
      if (ones_run >= AIS_RUN_BITS) begin
        ais_rows++;
        if (e3 && opportunity == 1)
          ais_second++;
        if (!value)
          problem($sformatf("row %0d column %0d: data opportunity is 0 after all-ones information bits, with C bits 00000",
                            row_index + 1, column));
      end
      info.push_back(value);
      ones_run = value ? ones_run + 1 : 0;
    endfunction
  endclass

  // ==========================================================================
  // Recovered payload against the sent line
  // ==========================================================================

  class payload_checker;
    logic [7:0] history [$];
    longint     history_cycle [$];
    longint     history_base;
    bit         window [$];
    bit         checking;
    bit         locked;
    bit         strict;
    longint     position;
    longint     compared;
    longint     locks;
    int         match_bits;
    string      name;
    int         problem_count;
    int         printed;

    // Resynchronization after a slip, confirmed by the bench from CHAN_STS
    bit         resyncing;
    longint     recovered;
    longint     window_index;
    longint     miss_position;
    longint     miss_index;
    longint     miss_cycle;
    longint     drop_byte [$];
    longint     drop_cycle [$];
    int         failed_searches;
    longint     resyncs;

    // Line bits lost at each frame cut, from the next lock
    bit         cut_open;
    longint     cut_from;
    longint     cut_index;
    longint     cut_lost [$];

    function new();
      name          = "payload";
      problem_count = 0;
      printed       = 0;
      history_base = 0;
      checking     = 0;
      locked       = 0;
      strict       = 1;
      position     = 0;
      compared     = 0;
      locks        = 0;
      match_bits   = MATCH_BITS;
      resyncing    = 0;
      recovered    = 0;
      window_index = 0;
      failed_searches = 0;
      resyncs      = 0;
      cut_open     = 0;
    endfunction

    function void problem(string text);
      problem_count++;
      printed++;
      if (printed <= 8)
        $display("ERROR %s: %s", name, text);
    endfunction

    function void sent(logic [7:0] value, longint now);
      history.push_back(value);
      history_cycle.push_back(now);
      if (!locked && history.size() > HISTORY_BYTES) begin
        void'(history.pop_front());
        void'(history_cycle.pop_front());
        history_base++;
      end
    endfunction

    function longint sent_cycle(longint index);
      int offset;
      offset = int'((index >> 3) - history_base);
      if (offset < 0 || offset >= history_cycle.size()) begin
        problem($sformatf("line bit %0d is no longer in the sent history", index));
        return -1;
      end
      return history_cycle[offset];
    endfunction

    function bit sent_bit(longint index);
      logic [7:0] value;
      int         offset;
      int         bit_index;
      offset    = int'((index >> 3) - history_base);
      bit_index = 7 - int'(index & 7);
      value     = history[offset];
      return value[bit_index];
    endfunction

    function longint sent_end();
      return (history_base + history.size()) * 8;
    endfunction

    function void search();
      window.delete();
      locked    = 0;
      resyncing = 0;
    endfunction

    function void demapped(bit value);
      if (!checking)
        return;
      if (locked) begin
        if (position >= sent_end()) begin
          problem("more bits recovered than were sent");
          search();
          return;
        end
        recovered++;
        if (value != sent_bit(position)) begin
          search();
          if (strict) begin
            resyncing     = 1;
            miss_position = position;
            miss_index    = recovered - 1;
            miss_cycle    = sent_cycle(position);
          end
          return;
        end
        position++;
        compared++;
        if (compared % 8192 == 0)
          trim();
        return;
      end

      // Searching: keep bits from the first zero, since AIS is all ones
      recovered++;
      if (window.size() == 0 && value)
        return;
      if (window.size() == 0)
        window_index = recovered - 1;
      window.push_back(value);
      if (window.size() >= match_bits)
        find();
    endfunction

    function void trim();
      while (history.size() > 64 && (history_base + 32) * 8 < position) begin
        void'(history.pop_front());
        void'(history_cycle.pop_front());
        history_base++;
      end
    endfunction

    // A slip drops whole line bytes, so the stream may only skip ahead by
    // bytes; the bench then looks for the SLIP report of the first one.
    function void resynchronized(longint start);
      longint skipped;
      skipped   = start - miss_position - (window_index - miss_index);
      resyncing = 0;
      if (skipped <= 0 || skipped % 8 != 0) begin
        problem($sformatf("recovered bit %0d of the line differs after %0d good bits, and the stream resumes %0d bits later, not whole dropped bytes",
                          miss_position, compared, skipped));
        return;
      end
      resyncs++;
      drop_byte.push_back(miss_position >> 3);
      drop_cycle.push_back(miss_cycle);
    endfunction

    // The stream after a cut is searched afresh, and the line bits between
    // the last bit before the cut and the first after it are the loss
    function void cut();
      cut_open  = checking && locked;
      cut_from  = position;
      cut_index = recovered;
      search();
    endfunction

    function void cut_found(longint start);
      cut_lost.push_back(start - (window_index - cut_index) - cut_from);
      cut_open = 0;
    endfunction

    // Checking can begin in mid-stream, so every bit offset is tried
    function void find();
      longint last;
      bit     same;

      last = sent_end() - match_bits;
      for (longint start = history_base * 8; start <= last; start++) begin
        same = 1;
        for (int j = 0; j < match_bits && same; j++)
          if (window[j] != sent_bit(start + j))
            same = 0;
        if (same) begin
          if (resyncing)
            resynchronized(start);
          if (cut_open)
            cut_found(start);
          position = start + match_bits;
          locked   = 1;
          locks++;
          window.delete();
          trim();
          return;
        end
      end
      // A window across a dropped byte matches nowhere; the bench fails the
      // channel unless CHAN_STS reported a slip. A channel that a test takes
      // out of frame on purpose is not strict, and its AIS matches nowhere.
      if (strict)
        failed_searches++;
      window.delete();
    endfunction
  endclass

  // ==========================================================================
  // Add-bus words of one channel
  // ==========================================================================

  class channel_model;
    int             channel;
    line_source     line;
    ds3_line        ds3;
    e3_line         e3_source;
    demapper        demap;
    payload_checker payload;
    bit             e3;
    bit             in_frame_word;
    bit             waiting_sof;
    int             words;
    logic [7:0]     frame [$];
    longint         frames;
    longint         words_seen;
    longint         bytes_seen;
    string          name;
    int             problem_count;
    int             printed;

    // Frames that an early frame pulse may cut, and the bytes kept of each
    bit             cut_due;
    int             cut_bytes [$];

    function new(int number);
      channel       = number;
      name          = $sformatf("channel %0d frames", number);
      problem_count = 0;
      printed       = 0;
      demap         = new();
      payload       = new();
      demap.name    = $sformatf("channel %0d demapper", number);
      payload.name  = $sformatf("channel %0d payload", number);
      e3            = 0;
      in_frame_word = 0;
      waiting_sof   = 1;
      words         = 0;
      frames        = 0;
      words_seen    = 0;
      bytes_seen    = 0;
      cut_due       = 0;
    endfunction

    function void problem(string text);
      problem_count++;
      printed++;
      if (printed <= 8)
        $display("ERROR %s: %s", name, text);
    endfunction

    function int frame_bytes();
      return e3 ? E3_BYTES : DS3_BYTES;
    endfunction

    // Each frame starts a word, and its last word is padded with zeros
    function int frame_words();
      return (frame_bytes() + 3) / 4;
    endfunction

    function void use_line(bit mode_e3, logic [63:0] seed, int kind);
      if (mode_e3) begin
        e3_source = new(seed, kind);
        line      = e3_source;
      end else begin
        ds3  = new(seed, kind);
        line = ds3;
      end
    endfunction

    function void configure(bit mode_e3, int pointer);
      e3 = mode_e3;
      demap.configure(mode_e3, pointer);
      restart();
    endfunction

    // Frames cut by a reset, BIST or a change of configuration
    function void restart();
      in_frame_word = 0;
      waiting_sof   = 1;
      words         = 0;
      frame.delete();
      demap.restart();
      payload.search();
    endfunction

    function logic [7:0] next_byte(longint now);
      logic [7:0] value;
      value = line.next_byte();
      payload.sent(value, now);
      return value;
    endfunction

    function void word(bit sof, logic [31:0] data);
      int valid;
      words_seen++;

      if (sof) begin
        if (in_frame_word && cut_due)
          cut_frame();
        else if (in_frame_word)
          problem($sformatf("frame of %0d words cut by a new add_sof, expected %0d", words, frame_words()));
        in_frame_word = 1;
        waiting_sof   = 0;
        words         = 0;
        frame.delete();
      end else if (!in_frame_word) begin
        if (!waiting_sof)
          problem("word outside a frame, without add_sof");
        return;
      end

      words++;
      valid = 4;
      if (words == frame_words()) begin
        valid = frame_bytes() - 4 * (frame_words() - 1);
        for (int b = valid; b < 4; b++)
          if (data[31 - 8 * b -: 8] != 0)
            problem($sformatf("padding byte %0d of the last word is %02h", b, data[31 - 8 * b -: 8]));
      end
      for (int b = 0; b < valid; b++)
        frame.push_back(data[31 - 8 * b -: 8]);
      bytes_seen += valid;

      if (words == frame_words()) begin
        demap.new_frame();
        foreach (frame[i])
          demap.take(frame[i]);
        while (demap.info.size() > 0)
          payload.demapped(demap.info.pop_front());
        frames++;
        in_frame_word = 0;
        frame.delete();
      end
    endfunction

    // The whole words of a frame cut short, without its unfinished last word
    function void cut_frame();
      cut_due = 0;
      cut_bytes.push_back(frame.size());
      demap.new_frame();
      foreach (frame[i])
        demap.take(frame[i]);
      demap.cut();
      while (demap.info.size() > 0)
        payload.demapped(demap.info.pop_front());
      payload.cut();
      in_frame_word = 0;
      frame.delete();
    endfunction
  endclass

  // ==========================================================================
  // SONET multiplexer on the add bus
  // ==========================================================================

  // Grants one credit per free place when add_ready and add_accept are both
  // high, whichever rose last, then one per drained word.
  class add_mux;
    int     occupancy;
    int     owed;
    bit     granting;
    longint received;
    longint drained;
    longint overruns;

    function new();
      received = 0;
      drained  = 0;
      overruns = 0;
      clear();
    endfunction

    function void clear();
      occupancy = 0;
      owed      = 0;
      granting  = 0;
    endfunction

    // One core cycle, from the levels at its edge; returns add_credit
    function bit cycle(bit in_reset, bit ready, bit valid, bit drain);
      bit credit;
      credit = 0;
      if (in_reset) begin
        clear();
        return 0;
      end

      // Free places are counted at the restart, ahead of any word taken
      if (!ready) begin
        granting = 0;
        owed     = 0;
      end else if (!granting) begin
        granting = 1;
        owed     = MUX_DEPTH - occupancy;
      end

      if (valid) begin
        received++;
        if (occupancy == MUX_DEPTH)
          overruns++;
        else
          occupancy++;
      end

      if (drain && occupancy > 0) begin
        occupancy--;
        drained++;
        if (granting)
          owed++;
      end

      if (granting && owed > 0) begin
        credit = 1;
        owed--;
      end
      return credit;
    endfunction
  endclass

endpackage
