// ============================================================================
// frm_ilv.sv
// Interleaver: word packing, word FIFO and add-bus credits
// ============================================================================

module frm_ilv
  import frm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       ready,

  // Mapped bytes from the partitions
  input  logic [PARTS-1:0]           egr_valid,
  input  logic [PARTS*CHAN_W-1:0]    egr_chan,
  input  logic [PARTS*8-1:0]         egr_data,
  input  logic [PARTS-1:0]           egr_sof,
  input  logic [PARTS-1:0]           egr_eof,

  // Add bus
  output logic                       add_valid,
  output logic [GCHAN_W-1:0]         add_chan,
  output logic [31:0]                add_data,
  output logic                       add_sof,
  output logic                       add_ready,
  input  logic                       add_credit,
  input  logic                       add_accept,

  // Dropped-word flag
  output logic                       drop,
  input  logic                       drop_clear
);

  localparam int DEPTH   = 64;
  localparam int BANKS   = 4;
  localparam int ROWS    = DEPTH / BANKS;
  localparam int ENTRY_W = 1 + GCHAN_W + 32;

  // ==========================================================================
  // Word packing per channel
  // ==========================================================================

  // Channel state: [27] frame start taken, [26:25] bytes held, [24] word
  // opens a frame, [23:0] bytes
  localparam int STATE_W = 28;

  logic [STATE_W-1:0]  state       [PARTS][CHANNELS];
  logic [STATE_W-1:0]  state_next  [PARTS];

  logic [PARTS-1:0]    take;
  logic [PARTS-1:0]    keep;
  logic [CHAN_W-1:0]   chan        [PARTS];
  logic                started_now [PARTS];
  logic [1:0]          fill_now    [PARTS];
  logic [23:0]         held_now    [PARTS];
  logic                first_now   [PARTS];
  logic [31:0]         word        [PARTS];
  logic [PARTS-1:0]    complete;

  logic [PARTS-1:0]    done_valid;
  logic [31:0]         done_data   [PARTS];
  logic [GCHAN_W-1:0]  done_chan   [PARTS];
  logic [CHAN_W-1:0]   done_local  [PARTS];
  logic [PARTS-1:0]    done_sof;
  logic [PARTS-1:0]    lost;
  logic [PARTS-1:0]    lost_now;

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      logic [7:0] byte_in;

      take[k]   = ready & egr_valid[k] & (egr_chan[k*CHAN_W +: CHAN_W] < CHAN_W'(CHANNELS));
      chan[k]   = take[k] ? egr_chan[k*CHAN_W +: CHAN_W] : '0;
      byte_in   = egr_data[k*8 +: 8];

      {started_now[k], fill_now[k], first_now[k], held_now[k]} = state[k][chan[k]];

      // A word that the FIFO drops ends its frame there (see below), also
      // for a byte of the same channel taken in that cycle
      lost_now[k] = lost[k] & (done_local[k] == chan[k]);
      if (lost_now[k]) begin
        started_now[k] = 1'b0;
      end

      // While ready is low the partitions go on starting frames whose first
      // bytes are discarded here. A channel's bytes are therefore packed
      // only from a frame start taken with ready high, and the rest of a
      // frame whose start was discarded is dropped.
      keep[k] = take[k] & (egr_sof[k] | started_now[k]);

      // A frame start opens a new word and discards an unfinished one
      if (egr_sof[k]) begin
        word[k] = {byte_in, 24'h0};
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (i < int'(fill_now[k])) begin
            word[k][31 - 8*i -: 8] = held_now[k][23 - 8*i -: 8];
          end else if (i == int'(fill_now[k])) begin
            word[k][31 - 8*i -: 8] = byte_in;
          end else begin
            word[k][31 - 8*i -: 8] = 8'h00;
          end
        end
      end

      complete[k] = keep[k] & (egr_eof[k] | (~egr_sof[k] & (fill_now[k] == 2'd3)));

      if (!keep[k]) begin
        state_next[k] = {1'b0, 2'd0, 1'b0, word[k][31:8]};
      end else if (complete[k]) begin
        state_next[k] = {1'b1, 2'd0, 1'b0, word[k][31:8]};
      end else if (egr_sof[k]) begin
        state_next[k] = {1'b1, 2'd1, 1'b1, word[k][31:8]};
      end else begin
        state_next[k] = {1'b1, fill_now[k] + 2'd1, first_now[k], word[k][31:8]};
      end
    end
  end

  // One clock gate per channel state, opened by its byte, by the flush or
  // by a dropped word of the channel. A word that the FIFO drops ends its
  // frame: the channel's packing state is cleared, so its later bytes are
  // dropped up to its next frame start, and a frame whose add_sof word is
  // dropped is not sent at all.
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      logic               state_clk;
      logic [STATE_W-1:0] value;
      logic               mine;
      logic               closed;

      assign mine   = take[k] & (chan[k] == CHAN_W'(c));
      assign closed = lost[k] & (done_local[k] == CHAN_W'(c));

      frm_clkgate u_gate (
        .clk       (clk),
        .enable    (~ready | mine | closed),
        .test_mode (test_mode),
        .gclk      (state_clk)
      );

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (ready && closed && !mine) begin
          value <= '0;
        end else begin
          value <= state_next[k];
        end
      end

      assign state[k][c] = value;
    end
  end

  // Completed words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= '0;
      done_sof   <= '0;
      for (int k = 0; k < PARTS; k++) begin
        done_data[k]  <= '0;
        done_chan[k]  <= '0;
        done_local[k] <= '0;
      end
    end else begin
      done_valid <= complete;
      for (int k = 0; k < PARTS; k++) begin
        done_sof[k]   <= egr_sof[k] | first_now[k];
        done_data[k]  <= word[k];
        done_chan[k]  <= GCHAN_W'(k*CHANNELS) + GCHAN_W'(chan[k]);
        done_local[k] <= chan[k];
      end
    end
  end

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  // Up to four words complete in one cycle. The FIFO is built as four banks
  // written at consecutive addresses, so each bank takes at most one word.
  logic [ENTRY_W-1:0]  entry [BANKS][ROWS];
  logic [5:0]          write_ptr;
  logic [5:0]          read_ptr;
  logic [6:0]          level;
  logic [6:0]          stored;

  logic [PARTS-1:0]    accepted;
  logic [2:0]          accepted_count;
  logic [ENTRY_W-1:0]  bank_entry  [BANKS];
  logic [ENTRY_W-1:0]  write_entry [BANKS];
  logic [5:0]          write_base;
  logic [2:0]          write_count;
  logic [BANKS-1:0]    bank_write;
  logic [3:0]          bank_row    [BANKS];
  logic                send;
  logic                leave;
  logic                undo;

  // Words are taken in partition order while there is room
  always_comb begin
    logic [2:0] ahead;

    ahead = '0;
    for (int k = 0; k < PARTS; k++) begin
      accepted[k] = done_valid[k] & ((7'(DEPTH) - level) > 7'(ahead));
      ahead       = ahead + 3'(done_valid[k]);
    end

    accepted_count = '0;
    for (int k = 0; k < PARTS; k++) begin
      accepted_count = accepted_count + 3'(accepted[k]);
    end
  end

  // Bank b takes the accepted word of rank (b - write_ptr) mod 4
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] rank;
      logic [2:0] seen;

      rank          = 2'(b) - write_ptr[1:0];
      bank_entry[b] = '0;

      seen = '0;
      for (int k = 0; k < PARTS; k++) begin
        if (accepted[k] && seen == 3'(rank)) begin
          bank_entry[b] = {done_sof[k], done_chan[k], done_data[k]};
        end
        seen = seen + 3'(accepted[k]);
      end
    end
  end

  // Write stage. A bank's word and its row are registered before they fan
  // out to the sixteen rows, which lie spread along the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base  <= '0;
      write_count <= '0;
      for (int b = 0; b < BANKS; b++) begin
        write_entry[b] <= '0;
      end
    end else begin
      write_base  <= write_ptr;
      write_count <= ready ? accepted_count : 3'd0;
      for (int b = 0; b < BANKS; b++) begin
        write_entry[b] <= bank_entry[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] rank;

      rank          = 2'(b) - write_base[1:0];
      bank_write[b] = (3'(rank) < write_count);
      bank_row[b]   = write_base[5:2] + 4'(2'(b) < write_base[1:0]);
    end
  end

  // One clock gate per FIFO entry
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic               entry_clk;
      logic [ENTRY_W-1:0] value;

      frm_clkgate u_gate (
        .clk       (clk),
        .enable    (bank_write[b] & (bank_row[b] == 4'(r))),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= write_entry[b];
        end
      end

      assign entry[b][r] = value;
    end
  end

  // Level counts the words accepted and not yet on the add bus, for the
  // room check. Stored counts those written and not yet read, which are
  // the ones that can be sent. A word read just as add_accept falls is
  // put back (undo), so its slot stays taken until the word has left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
      stored    <= '0;
    end else if (!ready) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
      stored    <= '0;
    end else begin
      write_ptr <= write_ptr + 6'(accepted_count);
      read_ptr  <= read_ptr + 6'(send) - 6'(undo);
      level     <= level + 7'(accepted_count) - 7'(leave);
      stored    <= stored + 7'(write_count) - 7'(send) + 7'(undo);
    end
  end

  // Completed words that find no room are dropped
  assign lost = done_valid & ~accepted;

  // Sticky drop flag, cleared by the STATUS read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= (drop & ~drop_clear) | (|lost);
    end
  end

  // ==========================================================================
  // Credits and add-bus output
  // ==========================================================================

  logic       credit_pin;
  logic       accept_pin;
  logic       ready_pin;
  logic       link_up;
  logic       credit_in;
  logic [5:0] credits;

  // Pin inputs, with add_ready as it was driven in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pin <= 1'b0;
      accept_pin <= 1'b0;
      ready_pin  <= 1'b0;
    end else begin
      credit_pin <= add_credit;
      accept_pin <= add_accept;
      ready_pin  <= add_ready;
    end
  end

  assign link_up   = ready_pin & accept_pin;
  assign credit_in = credit_pin & link_up;
  assign send      = ready & link_up & (stored != '0) & ((credits != '0) | credit_in);

  // Credits beyond 63 are not counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (!ready || !link_up) begin
      credits <= '0;
    end else if (credit_in && !send) begin
      credits <= (credits == 6'd63) ? credits : credits + 1'b1;
    end else if (send && !credit_in) begin
      credits <= credits - 1'b1;
    end
  end

  // Read stage. Each bank's row at the read pointer is registered before the
  // banks are merged, so the bank merge and the output registers read only
  // registers.
  logic [ENTRY_W-1:0] bank_head [BANKS];
  logic [1:0]         head_bank;
  logic               head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_bank  <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_head[b] <= '0;
      end
    end else begin
      head_valid <= send;
      head_bank  <= read_ptr[1:0];
      for (int b = 0; b < BANKS; b++) begin
        bank_head[b] <= entry[b][read_ptr[5:2]];
      end
    end
  end

  // A word read in the last cycle before ready falls is dropped with the
  // rest of the FIFO, because add_ready is already low when it would leave.
  // One read in the cycle in which add_accept falls stays in the FIFO, so
  // that add_valid ends as early after a multiplexer reset as without the
  // read stage, and no word of a frame goes missing.
  assign leave = head_valid & ready & link_up;
  assign undo  = head_valid & ready & ~link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_ready <= 1'b0;
      add_valid <= 1'b0;
      add_sof   <= 1'b0;
      add_chan  <= '0;
      add_data  <= '0;
    end else begin
      add_ready <= ready;
      add_valid <= leave;
      if (leave) begin
        {add_sof, add_chan, add_data} <= bank_head[head_bank];
      end else begin
        {add_sof, add_chan, add_data} <= '0;
      end
    end
  end

endmodule
