// ============================================================================
// frm_part.sv
// Framer and mapper partition of CHANNELS tributaries
// ============================================================================

module frm_part
  import frm_pkg::*;
(
  // Clock, reset and test
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SCAN_PART-1:0] scan_in,
  output logic [SCAN_PART-1:0] scan_out,

  // Ingress bytes
  input  logic                 ing_valid,
  input  logic [CHAN_W-1:0]    ing_chan,
  input  logic [7:0]           ing_data,

  // Mapped bytes to the interleaver
  input  logic                 egr_frame,
  output logic                 egr_valid,
  output logic [CHAN_W-1:0]    egr_chan,
  output logic [7:0]           egr_data,
  output logic                 egr_sof,
  output logic                 egr_eof,

  // Channel configuration
  input  logic                 cfg_valid,
  input  logic [CHAN_W-1:0]    cfg_chan,
  input  logic [CFG_W-1:0]     cfg_data,

  // Channel status
  output logic [CHAN_W-1:0]    sts_chan,
  output logic [STS_W-1:0]     sts_data,

  // Error events
  output logic                 evt_valid,
  output logic [CHAN_W-1:0]    evt_chan,
  output logic [EVENTS*EVT_W-1:0] evt_data,

  // Memory BIST
  input  logic                 bist_req,
  output logic                 bist_done,
  output logic [2:0]           bist_pass,
  output logic                 init_busy
);

  assign scan_out = '0;

  // ==========================================================================
  // Input boundary registers
  // ==========================================================================

  logic                    ing_valid_q;
  logic [CHAN_W-1:0]       ing_chan_q;
  logic [7:0]              ing_data_q;
  logic                    egr_frame_q;
  logic                    cfg_valid_q;
  logic [CHAN_W-1:0]       cfg_chan_q;
  logic [CFG_W-1:0]        cfg_data_q;
  logic                    bist_req_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ing_valid_q <= 1'b0;
      ing_chan_q  <= '0;
      ing_data_q  <= '0;
      egr_frame_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_chan_q  <= '0;
      cfg_data_q  <= '0;
      bist_req_q  <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
      ing_chan_q  <= ing_chan;
      ing_data_q  <= ing_data;
      egr_frame_q <= egr_frame;
      cfg_valid_q <= cfg_valid;
      cfg_chan_q  <= cfg_chan;
      cfg_data_q  <= cfg_data;
      bist_req_q  <= bist_req;
    end
  end

  // ==========================================================================
  // Channel control
  // ==========================================================================

  logic [CHANNELS-1:0]     chan_e3;
  logic [CHANNELS*10-1:0]  chan_pointer;
  logic [CHANNELS-1:0]     chan_active;
  logic [CHANNELS-1:0]     init_done;
  logic                    init_pending;
  logic [CHANNELS-1:0]     hunt_clear_start;
  logic [CHANNELS-1:0]     hunt_clear_busy;
  logic [CHANNELS-1:0]     slip_clear_start;
  logic [CHANNELS-1:0]     slip_clear_busy;
  logic [CHANNELS-1:0]     resync_req;
  logic                    bist_busy;

  frm_chan u_chan (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cfg_valid    (cfg_valid_q),
    .cfg_chan     (cfg_chan_q),
    .cfg_data     (cfg_data_q),
    .bist_busy    (bist_busy),
    .resync_req   (resync_req),
    .hunt_clear   (hunt_clear_start),
    .slip_clear   (slip_clear_start),
    .hunt_busy    (hunt_clear_busy),
    .slip_busy    (slip_clear_busy),
    .chan_e3      (chan_e3),
    .chan_pointer (chan_pointer),
    .chan_active  (chan_active),
    .init_done    (init_done),
    .init_busy    (init_pending)
  );

  // ==========================================================================
  // Ingress filter
  // ==========================================================================

  logic [15:0]             accept_mask;
  logic                    hunt_in_valid;
  logic [CHAN_W-1:0]       hunt_in_chan;
  logic [7:0]              hunt_in_data;

  // Channel numbers CHANNELS to 15 and inactive channels are dropped here.
  assign accept_mask = 16'(chan_active);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hunt_in_valid <= 1'b0;
      hunt_in_chan  <= '0;
      hunt_in_data  <= '0;
    end else begin
      hunt_in_valid <= ing_valid_q && accept_mask[ing_chan_q];
      hunt_in_chan  <= ing_chan_q;
      hunt_in_data  <= ing_data_q;
    end
  end

  // ==========================================================================
  // Hunt macro and frame hunter
  // ==========================================================================

  logic                    hunt_a_men;
  logic                    hunt_a_wen;
  logic [7:0]              hunt_a_addr;
  logic [31:0]             hunt_a_din;
  logic [31:0]             hunt_a_bm;
  logic [31:0]             hunt_a_dout;
  logic                    hunt_a_fresh;
  logic                    hunt_b_men;
  logic                    hunt_b_ren;
  logic [7:0]              hunt_b_addr;
  logic [31:0]             hunt_b_dout;
  logic                    hunt_b_fresh;
  logic                    hunt_idle;

  logic                    hunt_valid;
  logic                    hunt_spacing;
  logic                    hunt_e3;
  logic [CHAN_W-1:0]       hunt_chan;
  logic [7:0]              hunt_data;
  logic [7:0]              hunt_match;
  logic [7:0]              hunt_prior;
  logic [CHANNELS-1:0]     hunt_clearing;

  frm_hunt u_hunt (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_valid     (hunt_in_valid),
    .in_chan      (hunt_in_chan),
    .in_data      (hunt_in_data),
    .chan_active  (chan_active),
    .chan_e3      (chan_e3),
    .clear_start  (hunt_clear_start),
    .clear_busy   (hunt_clear_busy),
    .resync_req   (resync_req),
    .freeze       (bist_busy),
    .idle         (hunt_idle),
    .ram_a_men    (hunt_a_men),
    .ram_a_wen    (hunt_a_wen),
    .ram_a_addr   (hunt_a_addr),
    .ram_a_din    (hunt_a_din),
    .ram_a_bm     (hunt_a_bm),
    .ram_b_men    (hunt_b_men),
    .ram_b_ren    (hunt_b_ren),
    .ram_b_addr   (hunt_b_addr),
    .ram_b_dout   (hunt_b_dout),
    .ram_b_fresh  (hunt_b_fresh),
    .hunt_valid   (hunt_valid),
    .hunt_spacing (hunt_spacing),
    .hunt_e3      (hunt_e3),
    .hunt_chan    (hunt_chan),
    .hunt_data    (hunt_data),
    .hunt_match   (hunt_match),
    .hunt_prior   (hunt_prior),
    .hunt_clear   (hunt_clearing)
  );

  // BIST pins, shared by the three macros
  logic                    bist_en;
  logic                    bist_a_men;
  logic                    bist_a_wen;
  logic                    bist_a_ren;
  logic [7:0]              bist_a_addr;
  logic [31:0]             bist_a_din;
  logic                    bist_b_men;
  logic                    bist_b_ren;
  logic [7:0]              bist_b_addr;

  frm_sram_2p u_hunt_ram (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .a_men       (hunt_a_men),
    .a_wen       (hunt_a_wen),
    .a_ren       (1'b0),
    .a_addr      (hunt_a_addr),
    .a_din       (hunt_a_din),
    .a_bm        (hunt_a_bm),
    .a_dout      (hunt_a_dout),
    .a_fresh     (hunt_a_fresh),
    .b_men       (hunt_b_men),
    .b_wen       (1'b0),
    .b_ren       (hunt_b_ren),
    .b_addr      (hunt_b_addr),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (hunt_b_dout),
    .b_fresh     (hunt_b_fresh),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .a_bist_bm   ('1),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  ('0),
    .b_bist_bm   ('0)
  );

  // ==========================================================================
  // Frame monitor
  // ==========================================================================

  logic                    frame_valid;
  logic [CHAN_W-1:0]       frame_chan;
  logic [7:0]              frame_data;
  logic                    event_valid;
  logic [CHAN_W-1:0]       event_chan;
  logic [EVENTS-1:0]       event_bits;
  logic [CHANNELS-1:0]     in_frame;
  logic [CHANNELS-1:0]     remote_alarm;
  logic [CHANNELS-1:0]     feac_valid;
  logic [CHANNELS*6-1:0]   feac_code;

  frm_mon u_mon (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .hunt_valid   (hunt_valid),
    .hunt_spacing (hunt_spacing),
    .hunt_e3      (hunt_e3),
    .hunt_chan    (hunt_chan),
    .hunt_data    (hunt_data),
    .hunt_match   (hunt_match),
    .hunt_prior   (hunt_prior),
    .hunt_clear   (hunt_clearing),
    .out_valid    (frame_valid),
    .out_chan     (frame_chan),
    .out_data     (frame_data),
    .evt_valid    (event_valid),
    .evt_chan     (event_chan),
    .evt_bits     (event_bits),
    .in_frame     (in_frame),
    .remote_alarm (remote_alarm),
    .feac_valid   (feac_valid),
    .feac_code    (feac_code)
  );

  // ==========================================================================
  // Slip buffer
  // ==========================================================================

  logic                    slip_idle;
  logic [CHANNELS*6-1:0]   read_word;
  logic [CHANNELS-1:0]     read_begun;
  logic [CHANNELS*8-1:0]   write_byte;
  logic [CHANNELS*8-1:0]   head_byte;
  logic [CHANNELS-1:0]     overflow;
  logic [CHANNELS-1:0]     underflow;

  logic                    slip0_a_men;
  logic                    slip0_a_wen;
  logic [7:0]              slip0_a_addr;
  logic [31:0]             slip0_a_din;
  logic [31:0]             slip0_a_bm;
  logic [31:0]             slip0_a_dout;
  logic                    slip0_a_fresh;
  logic                    slip0_b_men;
  logic                    slip0_b_ren;
  logic [7:0]              slip0_b_addr;
  logic [31:0]             slip0_b_dout;
  logic                    slip0_b_fresh;
  logic [31:0]             slip0_b_word;

  logic                    slip1_a_men;
  logic                    slip1_a_wen;
  logic [7:0]              slip1_a_addr;
  logic [31:0]             slip1_a_din;
  logic [31:0]             slip1_a_bm;
  logic [31:0]             slip1_a_dout;
  logic                    slip1_a_fresh;
  logic                    slip1_b_men;
  logic                    slip1_b_ren;
  logic [7:0]              slip1_b_addr;
  logic [31:0]             slip1_b_dout;
  logic                    slip1_b_fresh;
  logic [31:0]             slip1_b_word;

  frm_slip u_slip (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_valid     (frame_valid),
    .in_chan      (frame_chan),
    .in_data      (frame_data),
    .in_frame     (in_frame),
    .chan_active  (chan_active),
    .clear_start  (slip_clear_start),
    .clear_busy   (slip_clear_busy),
    .freeze       (bist_busy),
    .idle         (slip_idle),
    .read_word    (read_word),
    .read_begun   (read_begun),
    .write_byte   (write_byte),
    .head_byte    (head_byte),
    .overflow     (overflow),
    .ram0_men     (slip0_a_men),
    .ram0_wen     (slip0_a_wen),
    .ram0_addr    (slip0_a_addr),
    .ram0_din     (slip0_a_din),
    .ram0_bm      (slip0_a_bm),
    .ram1_men     (slip1_a_men),
    .ram1_wen     (slip1_a_wen),
    .ram1_addr    (slip1_a_addr),
    .ram1_din     (slip1_a_din),
    .ram1_bm      (slip1_a_bm)
  );

  frm_sram_2p u_slip_ram0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .a_men       (slip0_a_men),
    .a_wen       (slip0_a_wen),
    .a_ren       (1'b0),
    .a_addr      (slip0_a_addr),
    .a_din       (slip0_a_din),
    .a_bm        (slip0_a_bm),
    .a_dout      (slip0_a_dout),
    .a_fresh     (slip0_a_fresh),
    .b_men       (slip0_b_men),
    .b_wen       (1'b0),
    .b_ren       (slip0_b_ren),
    .b_addr      (slip0_b_addr),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (slip0_b_dout),
    .b_fresh     (slip0_b_fresh),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .a_bist_bm   ('1),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  ('0),
    .b_bist_bm   ('0)
  );

  frm_sram_2p u_slip_ram1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .a_men       (slip1_a_men),
    .a_wen       (slip1_a_wen),
    .a_ren       (1'b0),
    .a_addr      (slip1_a_addr),
    .a_din       (slip1_a_din),
    .a_bm        (slip1_a_bm),
    .a_dout      (slip1_a_dout),
    .a_fresh     (slip1_a_fresh),
    .b_men       (slip1_b_men),
    .b_wen       (1'b0),
    .b_ren       (slip1_b_ren),
    .b_addr      (slip1_b_addr),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (slip1_b_dout),
    .b_fresh     (slip1_b_fresh),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .a_bist_bm   ('1),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  ('0),
    .b_bist_bm   ('0)
  );

  // ==========================================================================
  // Mapper
  // ==========================================================================

  logic                    map_idle;
  logic                    map_valid;
  logic [CHAN_W-1:0]       map_chan;
  logic [7:0]              map_data;
  logic                    map_sof;
  logic                    map_eof;

  frm_map u_map (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .egr_frame    (egr_frame_q),
    .chan_active  (chan_active),
    .chan_e3      (chan_e3),
    .chan_pointer (chan_pointer),
    .in_frame     (in_frame),
    .clear_start  (slip_clear_start),
    .freeze       (bist_busy),
    .idle         (map_idle),
    .write_byte   (write_byte),
    .head_byte    (head_byte),
    .read_word    (read_word),
    .read_begun   (read_begun),
    .underflow    (underflow),
    .ram0_men     (slip0_b_men),
    .ram0_ren     (slip0_b_ren),
    .ram0_addr    (slip0_b_addr),
    .ram0_dout    (slip0_b_dout),
    .ram0_fresh   (slip0_b_fresh),
    .ram1_men     (slip1_b_men),
    .ram1_ren     (slip1_b_ren),
    .ram1_addr    (slip1_b_addr),
    .ram1_dout    (slip1_b_dout),
    .ram1_fresh   (slip1_b_fresh),
    .ram0_word    (slip0_b_word),
    .ram1_word    (slip1_b_word),
    .out_valid    (map_valid),
    .out_chan     (map_chan),
    .out_data     (map_data),
    .out_sof      (map_sof),
    .out_eof      (map_eof)
  );

  // ==========================================================================
  // Events and status
  // ==========================================================================

  logic                    flush_valid;
  logic [CHAN_W-1:0]       flush_chan;
  logic [EVENTS*EVT_W-1:0] flush_data;
  logic [CHAN_W-1:0]       status_chan;
  logic [STS_W-1:0]        status_data;

  frm_evt u_evt (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear        (bist_busy),
    .in_valid     (event_valid),
    .in_chan      (event_chan),
    .in_bits      (event_bits),
    .out_valid    (flush_valid),
    .out_chan     (flush_chan),
    .out_data     (flush_data)
  );

  frm_sts u_sts (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_frame     (in_frame),
    .init_done    (init_done),
    .slip_event   (overflow | underflow),
    .feac_valid   (feac_valid),
    .feac_code    (feac_code),
    .remote_alarm (remote_alarm),
    .sts_chan     (status_chan),
    .sts_data     (status_data)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic                    test_done;
  logic [2:0]              test_pass;

  frm_bist u_bist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .bist_req     (bist_req_q),
    .hunt_idle    (hunt_idle),
    .slip_idle    (slip_idle),
    .map_idle     (map_idle),
    .busy         (bist_busy),
    .done         (test_done),
    .pass         (test_pass),
    .ram_bist_en  (bist_en),
    .ram_a_men    (bist_a_men),
    .ram_a_wen    (bist_a_wen),
    .ram_a_ren    (bist_a_ren),
    .ram_a_addr   (bist_a_addr),
    .ram_a_din    (bist_a_din),
    .ram_b_men    (bist_b_men),
    .ram_b_ren    (bist_b_ren),
    .ram_b_addr   (bist_b_addr),
    .hunt_a_dout  (hunt_a_dout),
    .hunt_a_fresh (hunt_a_fresh),
    .hunt_b_dout  (hunt_b_dout),
    .hunt_b_fresh (hunt_b_fresh),
    .slip0_a_dout (slip0_a_dout),
    .slip0_a_fresh(slip0_a_fresh),
    .slip1_a_dout (slip1_a_dout),
    .slip1_a_fresh(slip1_a_fresh),
    .slip0_b_word (slip0_b_word),
    .slip1_b_word (slip1_b_word)
  );

  // ==========================================================================
  // Output boundary registers
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egr_valid <= 1'b0;
      egr_chan  <= '0;
      egr_data  <= '0;
      egr_sof   <= 1'b0;
      egr_eof   <= 1'b0;
      sts_chan  <= '0;
      sts_data  <= '0;
      evt_valid <= 1'b0;
      evt_chan  <= '0;
      evt_data  <= '0;
      bist_done <= 1'b0;
      bist_pass <= '0;
      init_busy <= 1'b1;
    end else begin
      egr_valid <= map_valid;
      egr_chan  <= map_chan;
      egr_data  <= map_data;
      egr_sof   <= map_sof;
      egr_eof   <= map_eof;
      sts_chan  <= status_chan;
      sts_data  <= status_data;
      evt_valid <= flush_valid;
      evt_chan  <= flush_chan;
      evt_data  <= flush_data;
      bist_done <= test_done;
      bist_pass <= test_pass;
      init_busy <= init_pending;
    end
  end

endmodule
