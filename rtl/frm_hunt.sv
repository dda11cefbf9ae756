// ============================================================================
// frm_hunt.sv
// DS3 chain ring and E3 alignment word search
// ============================================================================

module frm_hunt
  import frm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Registered ingress byte
  input  logic                in_valid,
  input  logic [CHAN_W-1:0]   in_chan,
  input  logic [7:0]          in_data,

  // Channel control
  input  logic [CHANNELS-1:0] chan_active,
  input  logic [CHANNELS-1:0] chan_e3,
  input  logic [CHANNELS-1:0] clear_start,
  output logic [CHANNELS-1:0] clear_busy,
  output logic [CHANNELS-1:0] resync_req,

  // Macro hand-over to BIST
  input  logic                freeze,
  output logic                idle,

  // Hunt macro port A
  output logic                ram_a_men,
  output logic                ram_a_wen,
  output logic [7:0]          ram_a_addr,
  output logic [31:0]         ram_a_din,
  output logic [31:0]         ram_a_bm,

  // Hunt macro port B
  output logic                ram_b_men,
  output logic                ram_b_ren,
  output logic [7:0]          ram_b_addr,
  input  logic [31:0]         ram_b_dout,
  input  logic                ram_b_fresh,

  // Candidates to the monitor
  output logic                hunt_valid,
  output logic                hunt_spacing,
  output logic                hunt_e3,
  output logic [CHAN_W-1:0]   hunt_chan,
  output logic [7:0]          hunt_data,
  output logic [7:0]          hunt_match,
  output logic [7:0]          hunt_prior,
  output logic [CHANNELS-1:0] hunt_clear
);

  localparam int LAST_SLOT  = HUNT_WORDS - 1;
  localparam int RECENT     = 4;
  localparam int CLEAR_HOLD = 4;

  function automatic logic [7:0] region_base(logic [CHAN_W-1:0] chan);
    return 8'(chan) * 8'(HUNT_WORDS);
  endfunction

  // Per-channel registers
  logic [CHANNELS-1:0][4:0]  slot;
  logic [CHANNELS-1:0][7:0]  carry;
  logic [CHANNELS-1:0][9:0]  e3_history;
  logic [CHANNELS-1:0]       resync_wait;
  logic [CHANNELS-1:0]       first_lap;
  logic [CHANNELS-1:0][2:0]  clear_count;
  logic [CHANNELS-1:0]       clearing;

  // A clear writes nothing to the macro. It holds the channel for as long as
  // a byte taken before it is still in the hunter or the monitor, so that no
  // such byte writes back or updates the channel's state.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      clearing[c] = clear_start[c] || (clear_count[c] != '0);
    end
  end

  assign clear_busy = clearing;
  assign hunt_clear = clearing;

  // ==========================================================================
  // Cycle 0: arrival check and context address
  // ==========================================================================

  logic [RECENT-1:0]              recent_valid;
  logic [RECENT-1:0][CHAN_W-1:0]  recent_chan;
  logic [RECENT-1:0]              recent_hit;
  logic                           spacing;
  logic                           request;
  logic                           accept;
  logic                           in_e3;

  // Same channel within the last four cycles
  always_comb begin
    for (int k = 0; k < RECENT; k++) begin
      recent_hit[k] = recent_valid[k] && (recent_chan[k] == in_chan);
    end
  end

  assign spacing = in_valid && (recent_hit != '0);
  assign request = spacing && !clearing[in_chan] && !resync_wait[in_chan];
  assign in_e3   = chan_e3[in_chan];
  assign accept  = in_valid
                && !spacing
                && chan_active[in_chan]
                && !clearing[in_chan]
                && !resync_wait[in_chan]
                && !freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
      recent_chan  <= '0;
    end else begin
      recent_valid <= {recent_valid[RECENT-2:0], in_valid};
      recent_chan  <= {recent_chan[RECENT-2:0], in_chan};
    end
  end

  // Stage 1: address on port B
  logic              s1_valid;
  logic              s1_spacing;
  logic              s1_request;
  logic              s1_e3;
  logic              s1_fresh;
  logic [CHAN_W-1:0] s1_chan;
  logic [7:0]        s1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_spacing <= 1'b0;
      s1_request <= 1'b0;
      s1_e3      <= 1'b0;
      s1_fresh   <= 1'b0;
      s1_chan    <= '0;
      s1_data    <= '0;
      ram_b_men  <= 1'b0;
      ram_b_addr <= '0;
    end else begin
      s1_valid   <= accept;
      s1_spacing <= spacing;
      s1_request <= request;
      s1_e3      <= in_e3;
      s1_fresh   <= first_lap[in_chan];
      s1_chan    <= in_chan;
      s1_data    <= in_data;
      ram_b_men  <= accept && !in_e3 && !first_lap[in_chan];
      ram_b_addr <= region_base(in_chan) + 8'(slot[in_chan]);
    end
  end

  assign ram_b_ren = ram_b_men;

  // Slot counters, first lap and resynchronization wait. After a clear the
  // slot restarts at word 0, so the first lap meets every word of the region
  // once, in order, before any write to it. It reads none of them and takes
  // each as zero, and its write-backs then write the whole region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      first_lap   <= '1;
      resync_wait <= '0;
      clear_count <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (clear_start[c]) begin
          slot[c]        <= '0;
          first_lap[c]   <= 1'b1;
          resync_wait[c] <= 1'b0;
          clear_count[c] <= 3'(CLEAR_HOLD);
        end else begin
          if (clear_count[c] != '0) begin
            clear_count[c] <= clear_count[c] - 3'd1;
          end
          if (in_chan == CHAN_W'(c)) begin
            if (accept && !in_e3) begin
              if (slot[c] == 5'(LAST_SLOT)) begin
                slot[c]      <= '0;
                first_lap[c] <= 1'b0;
              end else begin
                slot[c] <= slot[c] + 5'd1;
              end
            end
            if (request) begin
              resync_wait[c] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cycles 1 and 2: macro read, data registered from port B
  // ==========================================================================

  logic              s2_valid;
  logic              s2_spacing;
  logic              s2_request;
  logic              s2_e3;
  logic              s2_fresh;
  logic [CHAN_W-1:0] s2_chan;
  logic [7:0]        s2_data;
  logic [7:0]        s2_addr;

  logic              s3_valid;
  logic              s3_spacing;
  logic              s3_request;
  logic              s3_e3;
  logic              s3_fresh;
  logic [CHAN_W-1:0] s3_chan;
  logic [7:0]        s3_data;
  logic [7:0]        s3_addr;
  logic [31:0]       s3_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_spacing <= 1'b0;
      s2_request <= 1'b0;
      s2_e3      <= 1'b0;
      s2_fresh   <= 1'b0;
      s2_chan    <= '0;
      s2_data    <= '0;
      s2_addr    <= '0;
      s3_valid   <= 1'b0;
      s3_spacing <= 1'b0;
      s3_request <= 1'b0;
      s3_e3      <= 1'b0;
      s3_fresh   <= 1'b0;
      s3_chan    <= '0;
      s3_data    <= '0;
      s3_addr    <= '0;
    end else begin
      s2_valid   <= s1_valid;
      s2_spacing <= s1_spacing;
      s2_request <= s1_request;
      s2_e3      <= s1_e3;
      s2_fresh   <= s1_fresh;
      s2_chan    <= s1_chan;
      s2_data    <= s1_data;
      s2_addr    <= ram_b_addr;
      s3_valid   <= s2_valid;
      s3_spacing <= s2_spacing;
      s3_request <= s2_request;
      s3_e3      <= s2_e3;
      s3_fresh   <= s2_fresh;
      s3_chan    <= s2_chan;
      s3_data    <= s2_data;
      s3_addr    <= s2_addr;
    end
  end

  // Port B's read data, loaded in the cycle after each read of the port, so
  // that the register holds its reset value until the port's first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_word <= '0;
    end else if (ram_b_fresh) begin
      s3_word <= ram_b_dout;
    end
  end

  // ==========================================================================
  // Cycle 3: eight-offset evaluation
  // ==========================================================================

  logic [3:0]  chain_old  [8];
  logic [3:0]  chain_new  [8];
  logic [7:0]  stream;
  logic [7:0]  qualify;
  logic [7:0]  prior;
  logic [31:0] word_new;
  logic [7:0]  carry_in;
  logic [31:0] ring_word;
  logic        s3_clear;

  assign carry_in  = carry[s3_chan];
  assign ring_word = s3_fresh ? '0 : s3_word;
  assign s3_clear  = clearing[s3_chan];

  // Stream bit i is data bit 7-i, because bit 7 arrives first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stream[i] = s3_data[7-i];
    end
  end

  // Bits 0 and 1 continue the carried chains, bits 2 to 7 the slots read
  always_comb begin
    chain_old[0] = carry_in[3:0];
    chain_old[1] = carry_in[7:4];
    for (int i = 2; i < 8; i++) begin
      chain_old[i] = ring_word[4*(i-2) +: 4];
    end
  end

  // Chain state {h1, h0, run}, next bit predicted as ~h1
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic       hit;
      logic [1:0] run;
      hit = stream[i] != chain_old[i][3];
      run = chain_old[i][1:0];
      if (!hit) begin
        run = 2'd0;
      end else if (run != 2'd3) begin
        run = run + 2'd1;
      end
      chain_new[i] = {chain_old[i][2], stream[i], run};
      qualify[i]   = hit && (chain_old[i][1:0] == 2'd3);
      prior[i]     = chain_old[i][2];
      word_new[4*i +: 4] = chain_new[i];
    end
  end

  // E3 alignment word ending one bit before each offset
  logic [17:0] e3_window;
  logic [7:0]  e3_match;

  assign e3_window = {e3_history[s3_chan], s3_data};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      e3_match[k] = e3_window[17-k -: 10] == E3_FAS;
    end
  end

  // Write-back on port A
  logic write_back;

  assign write_back = s3_valid && !s3_e3 && !s3_clear;

  // Carry and history are read and written in this cycle only. The
  // channel's next byte reaches it five or more cycles later, so no bypass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry      <= '0;
      e3_history <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (clear_start[c]) begin
          carry[c]      <= '0;
          e3_history[c] <= '0;
        end else if (s3_valid && !s3_clear && s3_chan == CHAN_W'(c)) begin
          if (s3_e3) begin
            e3_history[c] <= e3_window[9:0];
          end else begin
            carry[c] <= ring_word[31:24];
          end
        end
      end
    end
  end

  // Stage 4: results to the monitor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_valid   <= 1'b0;
      hunt_spacing <= 1'b0;
      hunt_e3      <= 1'b0;
      hunt_chan    <= '0;
      hunt_data    <= '0;
      hunt_match   <= '0;
      hunt_prior   <= '0;
    end else begin
      hunt_valid   <= s3_valid;
      hunt_spacing <= s3_spacing;
      hunt_e3      <= s3_e3;
      hunt_chan    <= s3_chan;
      hunt_data    <= s3_data;
      hunt_match   <= s3_e3 ? e3_match : qualify;
      hunt_prior   <= prior;
    end
  end

  // ==========================================================================
  // Cycle 4: write-back on port A
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_a_men  <= 1'b0;
      ram_a_addr <= '0;
      ram_a_din  <= '0;
    end else begin
      ram_a_men  <= write_back;
      ram_a_addr <= s3_addr;
      ram_a_din  <= word_new;
    end
  end

  assign ram_a_wen = ram_a_men;
  assign ram_a_bm  = '1;

  // ==========================================================================
  // Resynchronization after a spacing violation
  // ==========================================================================

  // The request waits until the monitor has taken the violation, because
  // the clear that answers it resets the channel's monitor state.
  logic              hunt_request;
  logic              late_request;
  logic [CHAN_W-1:0] late_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_request <= 1'b0;
      late_request <= 1'b0;
      late_chan    <= '0;
      resync_req   <= '0;
    end else begin
      hunt_request <= s3_request;
      late_request <= hunt_request;
      late_chan    <= hunt_chan;
      for (int c = 0; c < CHANNELS; c++) begin
        resync_req[c] <= late_request && (late_chan == CHAN_W'(c));
      end
    end
  end

  // Nothing in flight
  assign idle = !s1_valid
             && !s2_valid
             && !s3_valid
             && !ram_a_men;

endmodule
