// ============================================================================
// frm_map.sv
// Mapper into STS-1 SPE and TUG-3 frames
// ============================================================================

module frm_map
  import frm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Frame start and channel state
  input  logic                     egr_frame,
  input  logic [CHANNELS-1:0]      chan_active,
  input  logic [CHANNELS-1:0]      chan_e3,
  input  logic [CHANNELS*10-1:0]   chan_pointer,
  input  logic [CHANNELS-1:0]      in_frame,
  input  logic [CHANNELS-1:0]      clear_start,

  // BIST handshake
  input  logic                     freeze,
  output logic                     idle,

  // Pointers shared with the slip writer
  input  logic [CHANNELS*8-1:0]    write_byte,
  input  logic [CHANNELS*8-1:0]    head_byte,
  output logic [CHANNELS*6-1:0]    read_word,
  output logic [CHANNELS-1:0]      read_begun,
  output logic [CHANNELS-1:0]      underflow,

  // Port B of the even and odd macros
  output logic                     ram0_men,
  output logic                     ram0_ren,
  output logic [7:0]               ram0_addr,
  input  logic [31:0]              ram0_dout,
  input  logic                     ram0_fresh,
  output logic                     ram1_men,
  output logic                     ram1_ren,
  output logic [7:0]               ram1_addr,
  input  logic [31:0]              ram1_dout,
  input  logic                     ram1_fresh,
  output logic [31:0]              ram0_word,
  output logic [31:0]              ram1_word,

  // Mapped bytes
  output logic                     out_valid,
  output logic [CHAN_W-1:0]        out_chan,
  output logic [7:0]               out_data,
  output logic                     out_sof,
  output logic                     out_eof
);

  localparam int LAST_SLOT  = BYTE_TIME - 1;
  localparam int PASS_GAP   = 6;
  localparam int DS3_COLS   = 87;
  localparam int E3_COLS    = 86;
  localparam int VC3_COLS   = 85;
  localparam int ROWS       = 9;
  localparam int DS3_LIMIT  = DS3_FRAME_BYTES - 1;
  localparam int VC3_LIMIT  = 764;
  localparam int CACHE_BITS = 40;

  // ==========================================================================
  // Byte-time counters
  // ==========================================================================

  logic [4:0]          slot;
  logic [9:0]          byte_index;
  logic [3:0]          row87;
  logic [6:0]          col87;
  logic [3:0]          row86;
  logic [6:0]          col86;
  logic [6:0]          col85;
  logic                frame_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= '0;
      byte_index <= '0;
      row87      <= '0;
      col87      <= '0;
      row86      <= '0;
      col86      <= '0;
      col85      <= '0;
      frame_on   <= 1'b0;
    end else if (egr_frame) begin
      // Stage K writes a channel's count ten cycles after its slot, and stage
      // F reads it four cycles after the channel's next slot, so two slots of
      // one channel must be PASS_GAP cycles apart. A pulse early in a rotation
      // restarts it with idle slots, counted up through the unused codes, so
      // that slot 0 comes PASS_GAP cycles after the previous slot 0. A pulse
      // during those idle slots leaves them running.
      if (slot > 5'(LAST_SLOT)) begin
        slot <= slot + 5'd1;
      end else if (frame_on && (slot < 5'(PASS_GAP - 1))) begin
        slot <= slot - 5'(PASS_GAP - 1);
      end else begin
        slot <= '0;
      end
      byte_index <= '0;
      row87      <= '0;
      col87      <= '0;
      row86      <= '0;
      col86      <= '0;
      col85      <= '0;
      frame_on   <= 1'b1;
    end else if (frame_on) begin
      if (slot == 5'(LAST_SLOT)) begin
        slot       <= '0;
        byte_index <= byte_index + 10'd1;
        col85      <= col86;
        if (byte_index == 10'(DS3_LIMIT)) begin
          frame_on <= 1'b0;
        end
        if (col87 == 7'(DS3_COLS - 1)) begin
          col87 <= '0;
          row87 <= row87 + 4'd1;
        end else begin
          col87 <= col87 + 7'd1;
        end
        if (col86 == 7'(E3_COLS - 1)) begin
          col86 <= '0;
          row86 <= row86 + 4'd1;
        end else begin
          col86 <= col86 + 7'd1;
        end
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  // Channels start only on a frame pulse and stop at once when inactive.
  logic [CHANNELS-1:0] running;
  logic [9:0]          frame_pointer [CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        frame_pointer[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!chan_active[c]) begin
          running[c] <= 1'b0;
        end else if (egr_frame) begin
          running[c] <= 1'b1;
        end
        if (egr_frame) begin
          frame_pointer[c] <= chan_pointer[10*c +: 10];
        end
      end
    end
  end

  // A pass goes on only while its channel is active. A channel becomes
  // inactive in the cycle in which its initialization starts or it is
  // disabled, so every pass of it then in stages B to K is dropped there: it
  // sends no byte and writes no state after the clear.
  logic [2**CHAN_W-1:0] active;

  assign active = (2**CHAN_W)'(chan_active);

  // ==========================================================================
  // Stage B: channel of this slot
  // ==========================================================================

  logic                slot_running;
  logic                slot_e3;
  logic [9:0]          slot_pointer;

  always_comb begin
    slot_running = 1'b0;
    slot_e3      = 1'b0;
    slot_pointer = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (slot == 5'(c)) begin
        slot_running = running[c];
        slot_e3      = chan_e3[c];
        slot_pointer = frame_pointer[c];
      end
    end
  end

  logic                b_valid;
  logic                b_live;
  logic [CHAN_W-1:0]   b_chan;
  logic                b_e3;
  logic [9:0]          b_pointer;
  logic [3:0]          b_row;
  logic [6:0]          b_col;
  logic                b_tu;
  logic                b_sof;
  logic                b_eof;

  assign b_live = b_valid && active[b_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_chan    <= '0;
      b_e3      <= 1'b0;
      b_pointer <= '0;
      b_row     <= '0;
      b_col     <= '0;
      b_tu      <= 1'b0;
      b_sof     <= 1'b0;
      b_eof     <= 1'b0;
    end else begin
      b_valid   <= frame_on && slot_running &&
                   !(slot_e3 && (byte_index >= 10'(E3_FRAME_BYTES)));
      b_chan    <= slot[CHAN_W-1:0];
      b_e3      <= slot_e3;
      b_pointer <= slot_pointer;
      b_row     <= slot_e3 ? row86 : row87;
      b_col     <= slot_e3 ? col85 : col87;
      b_tu      <= slot_e3 && (col86 == '0);
      b_sof     <= byte_index == '0;
      b_eof     <= slot_e3 ? (byte_index == 10'(E3_FRAME_BYTES - 1)) :
                             (byte_index == 10'(DS3_FRAME_BYTES - 1));
    end
  end

  // ==========================================================================
  // Stage C: pointer row by comparison
  // ==========================================================================

  logic [9:0]          pointer_used;
  logic [7:0]          above;

  always_comb begin
    if (b_e3) begin
      pointer_used = (b_pointer > 10'(VC3_LIMIT)) ? '0 : b_pointer;
    end else begin
      pointer_used = (b_pointer > 10'(DS3_LIMIT)) ? '0 : b_pointer;
    end
    for (int m = 1; m <= 8; m++) begin
      above[m-1] = b_e3 ? (pointer_used >= 10'(m * VC3_COLS)) :
                          (pointer_used >= 10'(m * DS3_COLS));
    end
  end

  logic                c_valid;
  logic                c_live;
  logic [CHAN_W-1:0]   c_chan;
  logic                c_e3;
  logic [9:0]          c_pointer;
  logic [7:0]          c_above;
  logic [3:0]          c_row;
  logic [6:0]          c_col;
  logic                c_tu;
  logic                c_sof;
  logic                c_eof;

  assign c_live = c_valid && active[c_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid   <= 1'b0;
      c_chan    <= '0;
      c_e3      <= 1'b0;
      c_pointer <= '0;
      c_above   <= '0;
      c_row     <= '0;
      c_col     <= '0;
      c_tu      <= 1'b0;
      c_sof     <= 1'b0;
      c_eof     <= 1'b0;
    end else begin
      c_valid   <= b_live;
      c_chan    <= b_chan;
      c_e3      <= b_e3;
      c_pointer <= pointer_used;
      c_above   <= above;
      c_row     <= b_row;
      c_col     <= b_col;
      c_tu      <= b_tu;
      c_sof     <= b_sof;
      c_eof     <= b_eof;
    end
  end

  // ==========================================================================
  // Stage D: pointer column
  // ==========================================================================

  logic [3:0]          pointer_row;
  logic [9:0]          row_base;

  always_comb begin
    pointer_row = '0;
    for (int m = 0; m < 8; m++) begin
      if (c_above[m]) begin
        pointer_row = 4'(m + 1);
      end
    end
    row_base = c_e3 ? 10'(pointer_row) * 10'(VC3_COLS) : 10'(pointer_row) * 10'(DS3_COLS);
  end

  logic                d_valid;
  logic                d_live;
  logic [CHAN_W-1:0]   d_chan;
  logic                d_e3;
  logic [9:0]          d_pointer;
  logic [3:0]          d_pointer_row;
  logic [6:0]          d_pointer_col;
  logic [3:0]          d_row;
  logic [6:0]          d_col;
  logic                d_tu;
  logic                d_sof;
  logic                d_eof;

  assign d_live = d_valid && active[d_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid       <= 1'b0;
      d_chan        <= '0;
      d_e3          <= 1'b0;
      d_pointer     <= '0;
      d_pointer_row <= '0;
      d_pointer_col <= '0;
      d_row         <= '0;
      d_col         <= '0;
      d_tu          <= 1'b0;
      d_sof         <= 1'b0;
      d_eof         <= 1'b0;
    end else begin
      d_valid       <= c_live;
      d_chan        <= c_chan;
      d_e3          <= c_e3;
      d_pointer     <= c_pointer;
      d_pointer_row <= pointer_row;
      d_pointer_col <= 7'(c_pointer - row_base);
      d_row         <= c_row;
      d_col         <= c_col;
      d_tu          <= c_tu;
      d_sof         <= c_sof;
      d_eof         <= c_eof;
    end
  end

  // ==========================================================================
  // Stage E: position within the SPE or VC-3
  // ==========================================================================

  logic [7:0]          col_diff;
  logic                col_borrow;
  logic [6:0]          spe_col;
  logic [4:0]          row_diff;
  logic [3:0]          spe_row;

  always_comb begin
    col_diff   = {1'b0, d_col} - {1'b0, d_pointer_col};
    col_borrow = col_diff[7];
    if (col_borrow) begin
      spe_col = d_e3 ? 7'(col_diff + 8'(VC3_COLS)) : 7'(col_diff + 8'(DS3_COLS));
    end else begin
      spe_col = col_diff[6:0];
    end
    row_diff = {1'b0, d_row} - {1'b0, d_pointer_row} - 5'(col_borrow);
    spe_row  = row_diff[4] ? 4'(row_diff + 5'(ROWS)) : row_diff[3:0];
  end

  logic                e_valid;
  logic                e_live;
  logic [CHAN_W-1:0]   e_chan;
  logic                e_e3;
  logic [9:0]          e_pointer;
  logic [3:0]          e_spe_row;
  logic [6:0]          e_spe_col;
  logic [3:0]          e_row;
  logic                e_tu;
  logic                e_sof;
  logic                e_eof;

  assign e_live = e_valid && active[e_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid   <= 1'b0;
      e_chan    <= '0;
      e_e3      <= 1'b0;
      e_pointer <= '0;
      e_spe_row <= '0;
      e_spe_col <= '0;
      e_row     <= '0;
      e_tu      <= 1'b0;
      e_sof     <= 1'b0;
      e_eof     <= 1'b0;
    end else begin
      e_valid   <= d_live;
      e_chan    <= d_chan;
      e_e3      <= d_e3;
      e_pointer <= d_pointer;
      e_spe_row <= spe_row;
      e_spe_col <= spe_col;
      e_row     <= d_row;
      e_tu      <= d_tu;
      e_sof     <= d_sof;
      e_eof     <= d_eof;
    end
  end

  // ==========================================================================
  // Per-channel mapper state
  // ==========================================================================

  logic [CACHE_BITS-1:0] cache     [CHANNELS];
  logic [5:0]            count     [CHANNELS];
  logic [7:0]            parity    [CHANNELS];
  logic [7:0]            b3        [CHANNELS];
  logic [CHANNELS-1:0]   centered;
  logic [CHANNELS-1:0]   stuff_first;
  logic [CHANNELS-1:0]   stuff_second;
  logic [CHANNELS-1:0]   row_ones;
  logic [CHANNELS-1:0]   restart;

  // ==========================================================================
  // Stage F: byte kind and state read
  // ==========================================================================

  // Payload bytes other than information and fixed stuff. DS3 rows follow
  // GR-253-CORE, E3 subframes of three rows follow G.707 clause 10.1.2.2.
  localparam logic [2:0] KIND_STUFF   = 3'd0;
  localparam logic [2:0] KIND_INFO    = 3'd1;
  localparam logic [2:0] KIND_DS3_C1  = 3'd2;
  localparam logic [2:0] KIND_DS3_C2  = 3'd3;
  localparam logic [2:0] KIND_DS3_C3  = 3'd4;
  localparam logic [2:0] KIND_E3_C    = 3'd5;
  localparam logic [2:0] KIND_E3_S1   = 3'd6;
  localparam logic [2:0] KIND_E3_S2   = 3'd7;

  logic                first_row;
  logic                third_row;
  logic [2:0]          ds3_kind;
  logic [2:0]          e3_kind;
  logic                kind_poh;
  logic [2:0]          kind;
  logic                decide_first;
  logic                decide_second;

  // Columns of the SPE or VC-3, POH at 0
  always_comb begin
    first_row = (e_spe_row == 4'd0) || (e_spe_row == 4'd3) || (e_spe_row == 4'd6);
    third_row = (e_spe_row == 4'd2) || (e_spe_row == 4'd5) || (e_spe_row == 4'd8);

    case (e_spe_col)
      7'd0, 7'd1, 7'd2, 7'd29, 7'd30, 7'd58, 7'd59: ds3_kind = KIND_STUFF;
      7'd3:    ds3_kind = KIND_DS3_C1;
      7'd31:   ds3_kind = KIND_DS3_C2;
      7'd60:   ds3_kind = KIND_DS3_C3;
      default: ds3_kind = KIND_INFO;
    endcase

    case (e_spe_col)
      7'd0, 7'd1, 7'd5, 7'd9, 7'd13, 7'd17, 7'd18,
      7'd22, 7'd26, 7'd30, 7'd34, 7'd38,
      7'd43, 7'd47, 7'd51, 7'd55, 7'd59, 7'd60,
      7'd64, 7'd68, 7'd72, 7'd76, 7'd80: e3_kind = KIND_STUFF;
      7'd39:   e3_kind = KIND_E3_C;
      7'd81:   e3_kind = third_row ? KIND_STUFF : KIND_E3_C;
      7'd82:   e3_kind = third_row ? KIND_E3_S1 : KIND_INFO;
      7'd83:   e3_kind = third_row ? KIND_E3_S2 : KIND_INFO;
      default: e3_kind = KIND_INFO;
    endcase

    kind_poh = !e_tu && (e_spe_col == 7'd0);
    if (e_tu) begin
      kind = KIND_STUFF;
    end else if (e_e3) begin
      kind = e3_kind;
    end else begin
      kind = ds3_kind;
    end

    // Every DS3 row decides its S bit, every E3 subframe S1 and then S2
    decide_first  = kind_poh && (!e_e3 || first_row);
    decide_second = !e_tu && e_e3 && first_row && (e_spe_col == 7'd18);
  end

  logic [5:0]          count_sel;
  logic [5:0]          read_sel;
  logic [7:0]          write_sel;
  logic [7:0]          head_sel;
  logic                begun_sel;
  logic                centered_sel;
  logic                first_sel;
  logic                second_sel;
  logic                ones_sel;
  logic                restart_sel;
  logic                in_frame_sel;

  always_comb begin
    count_sel    = '0;
    read_sel     = '0;
    write_sel    = '0;
    head_sel     = '0;
    begun_sel    = 1'b0;
    centered_sel = 1'b0;
    first_sel    = 1'b0;
    second_sel   = 1'b0;
    ones_sel     = 1'b0;
    restart_sel  = 1'b0;
    in_frame_sel = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (e_chan == CHAN_W'(c)) begin
        count_sel    = count[c];
        read_sel     = read_word[6*c +: 6];
        write_sel    = write_byte[8*c +: 8];
        head_sel     = head_byte[8*c +: 8];
        begun_sel    = read_begun[c];
        centered_sel = centered[c];
        first_sel    = stuff_first[c];
        second_sel   = stuff_second[c];
        ones_sel     = row_ones[c];
        restart_sel  = restart[c];
        in_frame_sel = in_frame[c];
      end
    end
  end

  logic                f_valid;
  logic                f_live;
  logic [CHAN_W-1:0]   f_chan;
  logic [9:0]          f_pointer;
  logic [3:0]          f_spe_row;
  logic [3:0]          f_row;
  logic                f_tu;
  logic                f_poh;
  logic [2:0]          f_kind;
  logic                f_decide_first;
  logic                f_decide_second;
  logic                f_sof;
  logic                f_eof;
  logic [5:0]          f_count;
  logic [5:0]          f_read;
  logic [7:0]          f_write;
  logic [7:0]          f_head;
  logic                f_begun;
  logic                f_centered;
  logic                f_stuff_first;
  logic                f_stuff_second;
  logic                f_ones;
  logic                f_restart;
  logic                f_in_frame;

  // A restart leaves the stuff decisions alone: the C bits already sent
  // announce them, and the opportunities must follow.
  assign f_live = f_valid && active[f_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid         <= 1'b0;
      f_chan          <= '0;
      f_pointer       <= '0;
      f_spe_row       <= '0;
      f_row           <= '0;
      f_tu            <= 1'b0;
      f_poh           <= 1'b0;
      f_kind          <= KIND_STUFF;
      f_decide_first  <= 1'b0;
      f_decide_second <= 1'b0;
      f_sof           <= 1'b0;
      f_eof           <= 1'b0;
      f_count         <= '0;
      f_read          <= '0;
      f_write         <= '0;
      f_head          <= '0;
      f_begun         <= 1'b0;
      f_centered      <= 1'b0;
      f_stuff_first   <= 1'b0;
      f_stuff_second  <= 1'b0;
      f_ones          <= 1'b0;
      f_restart       <= 1'b0;
      f_in_frame      <= 1'b0;
    end else begin
      f_valid         <= e_live;
      f_chan          <= e_chan;
      f_pointer       <= e_pointer;
      f_spe_row       <= e_spe_row;
      f_row           <= e_row;
      f_tu            <= e_tu;
      f_poh           <= kind_poh;
      f_kind          <= kind;
      f_decide_first  <= decide_first;
      f_decide_second <= decide_second;
      f_sof           <= e_sof;
      f_eof           <= e_eof;
      f_count         <= restart_sel ? 6'd0 : count_sel;
      f_read          <= read_sel;
      f_write         <= write_sel;
      f_head          <= head_sel;
      f_begun         <= begun_sel && !restart_sel;
      f_centered      <= centered_sel && !restart_sel;
      f_stuff_first   <= first_sel;
      f_stuff_second  <= second_sel;
      f_ones          <= ones_sel && !restart_sel;
      f_restart       <= restart_sel;
      f_in_frame      <= in_frame_sel;
    end
  end

  // ==========================================================================
  // Stage G: buffer fill and read address
  // ==========================================================================

  // Until the first fetch the buffer starts at the slip writer's head byte,
  // which need not be the first byte of a word.
  logic [7:0]          read_base;
  logic [5:0]          read_from;
  logic [1:0]          skip;
  logic [9:0]          fill_raw;
  logic [8:0]          fill;
  logic [7:0]          read_addr;
  logic [5:0]          read_next;
  logic [3:0]          need;

  always_comb begin
    read_base = f_begun ? {f_read, 2'b00} : f_head;
    read_from = read_base[7:2];
    skip      = read_base[1:0];
    fill_raw  = {2'b00, f_write} - {2'b00, read_base};
    fill      = fill_raw[9] ? 9'(fill_raw + 10'd168) : fill_raw[8:0];
    read_addr = 8'(f_chan[CHAN_W-1:1]) * 8'(SLIP_WORDS) + 8'(read_from);
    read_next = (read_from == 6'(SLIP_WORDS - 1)) ? 6'd0 : read_from + 6'd1;

    // Information bits of this byte
    case (f_kind)
      KIND_INFO:   need = 4'd8;
      KIND_DS3_C1: need = 4'd5;
      KIND_DS3_C3: need = f_stuff_first ? 4'd0 : 4'd1;
      KIND_E3_S1:  need = f_stuff_first ? 4'd0 : 4'd1;
      KIND_E3_S2:  need = f_stuff_second ? 4'd7 : 4'd8;
      default:     need = 4'd0;
    endcase
  end

  logic                g_valid;
  logic                g_live;
  logic [CHAN_W-1:0]   g_chan;
  logic [9:0]          g_pointer;
  logic [3:0]          g_spe_row;
  logic [3:0]          g_row;
  logic                g_tu;
  logic                g_poh;
  logic [2:0]          g_kind;
  logic                g_decide_first;
  logic                g_decide_second;
  logic                g_sof;
  logic                g_eof;
  logic [5:0]          g_count;
  logic                g_centered;
  logic                g_stuff_first;
  logic                g_stuff_second;
  logic                g_ones;
  logic                g_restart;
  logic                g_in_frame;
  logic                g_fill_center;
  logic                g_fill_high;
  logic                g_fill_word;
  logic [3:0]          g_need;
  logic                g_has_need;
  logic                g_low_need;
  logic                g_low_none;
  logic [7:0]          g_read_addr;
  logic [5:0]          g_read_next;
  logic [1:0]          g_skip;

  assign g_live = g_valid && active[g_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid         <= 1'b0;
      g_chan          <= '0;
      g_pointer       <= '0;
      g_spe_row       <= '0;
      g_row           <= '0;
      g_tu            <= 1'b0;
      g_poh           <= 1'b0;
      g_kind          <= KIND_STUFF;
      g_decide_first  <= 1'b0;
      g_decide_second <= 1'b0;
      g_sof           <= 1'b0;
      g_eof           <= 1'b0;
      g_count         <= '0;
      g_centered      <= 1'b0;
      g_stuff_first   <= 1'b0;
      g_stuff_second  <= 1'b0;
      g_ones          <= 1'b0;
      g_restart       <= 1'b0;
      g_in_frame      <= 1'b0;
      g_fill_center   <= 1'b0;
      g_fill_high     <= 1'b0;
      g_fill_word     <= 1'b0;
      g_need          <= '0;
      g_has_need      <= 1'b0;
      g_low_need      <= 1'b0;
      g_low_none      <= 1'b0;
      g_read_addr     <= '0;
      g_read_next     <= '0;
      g_skip          <= '0;
    end else begin
      g_valid         <= f_live;
      g_chan          <= f_chan;
      g_pointer       <= f_pointer;
      g_spe_row       <= f_spe_row;
      g_row           <= f_row;
      g_tu            <= f_tu;
      g_poh           <= f_poh;
      g_kind          <= f_kind;
      g_decide_first  <= f_decide_first;
      g_decide_second <= f_decide_second;
      g_sof           <= f_sof;
      g_eof           <= f_eof;
      g_count         <= f_count;
      g_centered      <= f_centered;
      g_stuff_first   <= f_stuff_first;
      g_stuff_second  <= f_stuff_second;
      g_ones          <= f_ones;
      g_restart       <= f_restart;
      g_in_frame      <= f_in_frame;
      g_fill_center   <= fill >= 9'(SLIP_HALF);
      g_fill_high     <= fill >  9'(SLIP_HALF);
      g_fill_word     <= fill >= 9'd4;
      g_need          <= need;
      g_has_need      <= f_count >= 6'(need);
      g_low_need      <= f_count <  6'(need) + 6'd8;
      g_low_none      <= f_count <  6'd8;
      g_read_addr     <= read_addr;
      g_read_next     <= read_next;
      g_skip          <= skip;
    end
  end

  // ==========================================================================
  // Stage H: centering, stuff decision and refill
  // ==========================================================================

  logic                centered_next;
  logic                first_next;
  logic                second_next;
  logic                ones_next;
  logic                stuff_now;
  logic                reading;
  logic                wants_bits;
  logic                consume;
  logic                starved;
  logic                low_after;
  logic                refill;

  always_comb begin
    // Stuff decisions, each ahead of the first of its C bits
    stuff_now   = !(g_in_frame && g_centered && g_fill_high);
    first_next  = g_decide_first  ? stuff_now : g_stuff_first;
    second_next = g_decide_second ? stuff_now : g_stuff_second;

    // Row start
    ones_next = g_ones;
    if (g_poh) begin
      ones_next = 1'b0;
    end

    // Information bits of this byte
    reading    = g_in_frame && g_centered && !ones_next;
    wants_bits = g_need != 4'd0;
    consume    = g_live && reading && wants_bits && g_has_need;
    starved    = g_live && reading && wants_bits && !g_has_need;

    // Reading starts on the pass after the fill first reaches the centre,
    // so the cache is loaded before the next information byte.
    if (starved) begin
      centered_next = 1'b0;
      ones_next     = 1'b1;
    end else begin
      centered_next = g_centered || (g_in_frame && g_fill_center);
    end

    // Refill when fewer than eight bits would remain
    low_after = consume ? g_low_need : g_low_none;
    refill    = g_live && !freeze && g_in_frame && centered_next && low_after && g_fill_word;
  end

  logic [CHANNELS*6-1:0] read_word_next;

  always_comb begin
    read_word_next = read_word;
    for (int c = 0; c < CHANNELS; c++) begin
      if (refill && (g_chan == CHAN_W'(c))) begin
        read_word_next[6*c +: 6] = g_read_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word  <= '0;
      read_begun <= '0;
      centered   <= '0;
      stuff_first  <= '1;
      stuff_second <= '1;
      row_ones     <= '0;
      restart      <= '1;
      underflow    <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (clear_start[c] || !in_frame[c]) begin
          read_word[6*c +: 6] <= '0;
          read_begun[c]       <= 1'b0;
          restart[c]          <= 1'b1;
        end else begin
          read_word[6*c +: 6] <= read_word_next[6*c +: 6];
          if (g_live && g_restart && (g_chan == CHAN_W'(c))) begin
            restart[c] <= 1'b0;
          end
          // A pass that left stage F before the restart must not mark it.
          if (refill && (g_chan == CHAN_W'(c)) && (g_restart || !restart[c])) begin
            read_begun[c] <= 1'b1;
          end
        end
        // An initialization sets the stuff decisions to stuff, as a reset
        // does, since none of the channel's C bits have been sent since.
        if (clear_start[c]) begin
          stuff_first[c]  <= 1'b1;
          stuff_second[c] <= 1'b1;
        end else if (g_live && (g_chan == CHAN_W'(c))) begin
          centered[c]     <= centered_next;
          stuff_first[c]  <= first_next;
          stuff_second[c] <= second_next;
          row_ones[c]     <= ones_next;
        end
        underflow[c] <= starved && (g_chan == CHAN_W'(c));
      end
    end
  end

  // Read request flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_men  <= 1'b0;
      ram0_ren  <= 1'b0;
      ram0_addr <= '0;
      ram1_men  <= 1'b0;
      ram1_ren  <= 1'b0;
      ram1_addr <= '0;
    end else begin
      ram0_men <= refill && !g_chan[0];
      ram0_ren <= refill && !g_chan[0];
      ram1_men <= refill && g_chan[0];
      ram1_ren <= refill && g_chan[0];
      if (refill && !g_chan[0]) begin
        ram0_addr <= g_read_addr;
      end
      if (refill && g_chan[0]) begin
        ram1_addr <= g_read_addr;
      end
    end
  end

  // Cache and parity of this channel
  logic [CACHE_BITS-1:0] cache_sel;
  logic [7:0]            parity_sel;
  logic [7:0]            b3_sel;

  always_comb begin
    cache_sel  = '0;
    parity_sel = '0;
    b3_sel     = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (g_chan == CHAN_W'(c)) begin
        cache_sel  = cache[c];
        parity_sel = parity[c];
        b3_sel     = b3[c];
      end
    end
  end

  logic                  h_valid;
  logic                  h_live;
  logic [CHAN_W-1:0]     h_chan;
  logic [9:0]            h_pointer;
  logic [3:0]            h_spe_row;
  logic [3:0]            h_row;
  logic                  h_tu;
  logic                  h_poh;
  logic [2:0]            h_kind;
  logic                  h_sof;
  logic                  h_eof;
  logic                  h_stuff_first;
  logic                  h_stuff_second;
  logic                  h_consume;
  logic                  h_refill;
  logic [1:0]            h_skip;
  logic [3:0]            h_need;
  logic [5:0]            h_count;
  logic [CACHE_BITS-1:0] h_cache;
  logic [7:0]            h_parity;
  logic [7:0]            h_b3;

  assign h_live = h_valid && active[h_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid        <= 1'b0;
      h_chan         <= '0;
      h_pointer      <= '0;
      h_spe_row      <= '0;
      h_row          <= '0;
      h_tu           <= 1'b0;
      h_poh          <= 1'b0;
      h_kind         <= KIND_STUFF;
      h_sof          <= 1'b0;
      h_eof          <= 1'b0;
      h_stuff_first  <= 1'b0;
      h_stuff_second <= 1'b0;
      h_consume      <= 1'b0;
      h_refill       <= 1'b0;
      h_skip         <= '0;
      h_need         <= '0;
      h_count        <= '0;
      h_cache        <= '0;
      h_parity       <= '0;
      h_b3           <= '0;
    end else begin
      h_valid        <= g_live;
      h_chan         <= g_chan;
      h_pointer      <= g_pointer;
      h_spe_row      <= g_spe_row;
      h_row          <= g_row;
      h_tu           <= g_tu;
      h_poh          <= g_poh;
      h_kind         <= g_kind;
      h_sof          <= g_sof;
      h_eof          <= g_eof;
      h_stuff_first  <= first_next;
      h_stuff_second <= second_next;
      h_consume      <= consume;
      h_refill       <= refill;
      h_skip         <= g_skip;
      h_need         <= g_need;
      h_count        <= g_count;
      h_cache        <= g_restart ? '0 : cache_sel;
      h_parity       <= parity_sel;
      h_b3           <= b3_sel;
    end
  end

  // ==========================================================================
  // Stage I: byte assembly and cache shift
  // ==========================================================================

  logic [7:0]            info_bits;
  logic                  first_bit;
  logic [7:0]            byte_out;
  logic [CACHE_BITS-1:0] cache_shifted;
  logic [5:0]            count_after;

  // An opportunity announced as data is an information bit, so it is 1
  // whenever nothing is read (AIS).
  always_comb begin
    info_bits = h_consume ? h_cache[CACHE_BITS-1 -: 8] : 8'hFF;
    first_bit = h_stuff_first ? 1'b0 : info_bits[7];

    byte_out = 8'h00;
    if (h_tu) begin
      case (h_row)
        4'd0:    byte_out = {4'b0110, 2'b10, h_pointer[9:8]};
        4'd1:    byte_out = h_pointer[7:0];
        default: byte_out = 8'h00;
      endcase
    end else if (h_poh) begin
      case (h_spe_row)
        4'd1:    byte_out = h_b3;
        4'd2:    byte_out = 8'h04;
        default: byte_out = 8'h00;
      endcase
    end else begin
      case (h_kind)
        KIND_INFO:   byte_out = info_bits;
        KIND_DS3_C1: byte_out = {2'b00, h_stuff_first, info_bits[7:3]};
        KIND_DS3_C2: byte_out = {h_stuff_first, h_stuff_first, 6'b000000};
        KIND_DS3_C3: byte_out = {h_stuff_first, h_stuff_first, 5'b00000, first_bit};
        KIND_E3_C:   byte_out = {6'b000000, h_stuff_first, h_stuff_second};
        KIND_E3_S1:  byte_out = {7'b0000000, first_bit};
        KIND_E3_S2:  byte_out = h_stuff_second ? {1'b0, info_bits[7:1]} : info_bits;
        default:     byte_out = 8'h00;
      endcase
    end

    if (!h_consume) begin
      cache_shifted = h_cache;
      count_after   = h_count;
    end else begin
      case (h_need)
        4'd1:    cache_shifted = {h_cache[CACHE_BITS-2:0], 1'b0};
        4'd5:    cache_shifted = {h_cache[CACHE_BITS-6:0], 5'b0};
        4'd7:    cache_shifted = {h_cache[CACHE_BITS-8:0], 7'b0};
        default: cache_shifted = {h_cache[CACHE_BITS-9:0], 8'b0};
      endcase
      count_after = h_count - 6'(h_need);
    end
  end

  logic                  i_valid;
  logic                  i_live;
  logic [CHAN_W-1:0]     i_chan;
  logic                  i_j1;
  logic                  i_in_spe;
  logic                  i_sof;
  logic                  i_eof;
  logic [7:0]            i_byte;
  logic                  i_refill;
  logic [1:0]            i_skip;
  logic [5:0]            i_count;
  logic [CACHE_BITS-1:0] i_cache;
  logic [7:0]            i_parity;

  assign i_live = i_valid && active[i_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_valid  <= 1'b0;
      i_chan   <= '0;
      i_j1     <= 1'b0;
      i_in_spe <= 1'b0;
      i_sof    <= 1'b0;
      i_eof    <= 1'b0;
      i_byte   <= '0;
      i_refill <= 1'b0;
      i_skip   <= '0;
      i_count  <= '0;
      i_cache  <= '0;
      i_parity <= '0;
    end else begin
      i_valid  <= h_live;
      i_chan   <= h_chan;
      i_j1     <= h_poh && (h_spe_row == 4'd0);
      i_in_spe <= !h_tu;
      i_sof    <= h_sof;
      i_eof    <= h_eof;
      i_byte   <= byte_out;
      i_refill <= h_refill;
      i_skip   <= h_skip;
      i_count  <= count_after;
      i_cache  <= cache_shifted;
      i_parity <= h_parity;
    end
  end

  // ==========================================================================
  // Stage J: path parity and output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        parity[c] <= '0;
        b3[c]     <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (clear_start[c]) begin
          parity[c] <= '0;
          b3[c]     <= '0;
        end else if (i_live && (i_chan == CHAN_W'(c)) && i_in_spe) begin
          if (i_j1) begin
            parity[c] <= i_byte;
            b3[c]     <= i_parity;
          end else begin
            parity[c] <= i_parity ^ i_byte;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_chan  <= '0;
      out_data  <= '0;
      out_sof   <= 1'b0;
      out_eof   <= 1'b0;
    end else begin
      out_valid <= i_live;
      out_chan  <= i_chan;
      out_data  <= i_byte;
      out_sof   <= i_live && i_sof;
      out_eof   <= i_live && i_eof;
    end
  end

  // Read data registered from the macros, each in the cycle after a read of
  // its port B (by this unit or by BIST), so that a register holds its reset
  // value until that port's first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_word <= '0;
      ram1_word <= '0;
    end else begin
      if (ram0_fresh) begin
        ram0_word <= ram0_dout;
      end
      if (ram1_fresh) begin
        ram1_word <= ram1_dout;
      end
    end
  end

  logic                  j_valid;
  logic                  j_live;
  logic [CHAN_W-1:0]     j_chan;
  logic                  j_refill;
  logic [1:0]            j_skip;
  logic [5:0]            j_count;
  logic [CACHE_BITS-1:0] j_cache;

  assign j_live = j_valid && active[j_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      j_valid  <= 1'b0;
      j_chan   <= '0;
      j_refill <= 1'b0;
      j_skip   <= '0;
      j_count  <= '0;
      j_cache  <= '0;
    end else begin
      j_valid  <= i_live;
      j_chan   <= i_chan;
      j_refill <= i_refill;
      j_skip   <= i_skip;
      j_count  <= i_count;
      j_cache  <= i_cache;
    end
  end

  // ==========================================================================
  // Stage K: refill merge
  // ==========================================================================

  logic [31:0]           word_sel;
  logic [31:0]           word_kept;
  logic [CACHE_BITS-1:0] word_placed;
  logic [CACHE_BITS-1:0] cache_next;
  logic [5:0]            count_next;

  always_comb begin
    word_sel    = j_chan[0] ? ram1_word : ram0_word;
    word_kept   = word_sel << {j_skip, 3'b000};
    word_placed = {word_kept, 8'b0} >> j_count[2:0];
    if (j_refill) begin
      cache_next = j_cache | word_placed;
      count_next = j_count + 6'd32 - {1'b0, j_skip, 3'b000};
    end else begin
      cache_next = j_cache;
      count_next = j_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cache[c] <= '0;
        count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (j_live && (j_chan == CHAN_W'(c))) begin
          cache[c] <= cache_next;
          count[c] <= count_next;
        end
      end
    end
  end

  // ==========================================================================
  // BIST handshake
  // ==========================================================================

  logic freeze_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_seen <= 1'b0;
    end else begin
      freeze_seen <= freeze;
    end
  end

  assign idle = freeze_seen && !ram0_men && !ram1_men;

endmodule
