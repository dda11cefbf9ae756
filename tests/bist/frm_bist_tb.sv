// ============================================================================
// frm_bist_tb.sv
// Memory BIST of the final netlists, started over AXI4-Lite
// ============================================================================

`timescale 1ns/1ps

module frm_bist_tb;

  import frm_pkg::*;

  localparam real CORE_PERIOD = 7.5188;
  localparam real THRU_PERIOD = 12.8601;

  localparam int MACROS            = 14;
  localparam int RESET_CYCLES      = 8;
  localparam int THRU_RESET_CYCLES = 2;
  localparam int TRAFFIC_CYCLES    = 600;
  localparam int MUX_DEPTH         = 16;

  // Time-outs in core cycles
  localparam int READY_LIMIT = 5000;
  localparam int DONE_LIMIT  = 8000;
  localparam int RUN_LIMIT   = 30000;

  // The partition march alone takes 2,560 cycles
  localparam int DONE_MIN = 2500;
  localparam int DONE_MAX = 3300;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic thru_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #2.9;
    forever #(THRU_PERIOD / 2.0) thru_clk = ~thru_clk;
  end

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                  core_rst_n    = 1'b1;
  logic                  thru_rst_n    = 1'b1;
  logic                  s_axi_aresetn = 1'b1;
  logic [PARTS-1:0]      ing_valid     = '0;
  logic [PARTS*4-1:0]    ing_chan      = '0;
  logic [PARTS*8-1:0]    ing_data      = '0;
  logic                  s_axi_aclk;
  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [15:0]           s_axi_awaddr  = '0;
  logic                  s_axi_wvalid  = 1'b0;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata   = '0;
  logic [3:0]            s_axi_wstrb   = '0;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready  = 1'b1;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [15:0]           s_axi_araddr  = '0;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready  = 1'b1;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  add_valid;
  logic [GCHAN_W-1:0]    add_chan;
  logic [31:0]           add_data;
  logic                  add_sof;
  logic                  add_ready;
  logic                  add_credit    = 1'b0;
  logic                  add_accept    = 1'b0;
  logic                  add_frame     = 1'b0;
  logic [71:0]           thru_in_data  = '0;
  logic [71:0]           thru_out_data;
  logic [SCAN_TOP-1:0]   scan_out;

  frm_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .thru_clk      (thru_clk),
    .thru_rst_n    (thru_rst_n),
    .ing_valid     (ing_valid),
    .ing_chan      (ing_chan),
    .ing_data      (ing_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .add_valid     (add_valid),
    .add_chan      (add_chan),
    .add_data      (add_data),
    .add_sof       (add_sof),
    .add_ready     (add_ready),
    .add_credit    (add_credit),
    .add_accept    (add_accept),
    .add_frame     (add_frame),
    .thru_in_data  (thru_in_data),
    .thru_out_data (thru_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================

  logic traffic = 1'b0;
  int   slot    = 0;

  // Every channel of every lane in turn, nine cycles apart
  always @(negedge core_clk) begin
    if (traffic) begin
      for (int k = 0; k < PARTS; k++) begin
        ing_valid[k]       = 1'b1;
        ing_chan[4*k +: 4] = 4'(slot);
        ing_data[8*k +: 8] = 8'($urandom);
      end
      slot = (slot == CHANNELS - 1) ? 0 : slot + 1;
    end else begin
      ing_valid = '0;
    end
  end

  always @(negedge thru_clk) begin
    thru_in_data = {$urandom, $urandom, $urandom};
  end

  // Multiplexer model: full depth on link-up, then one credit per word
  int owed = MUX_DEPTH;

  always @(negedge core_clk) begin
    add_accept = traffic;
    if (add_ready && add_accept) begin
      if (add_valid) begin
        owed++;
      end
      add_credit = owed > 0;
      if (owed > 0) begin
        owed--;
      end
    end else begin
      add_credit = 1'b0;
      owed       = MUX_DEPTH;
    end
  end

  task automatic frame_pulse();
    @(negedge core_clk);
    add_frame = 1'b1;
    @(negedge core_clk);
    add_frame = 1'b0;
  endtask

  // ==========================================================================
  // AXI4-Lite master, clocked from s_axi_aclk
  // ==========================================================================

  // The master acts 1 ns after each rising edge, so that it never races the
  // edge itself.  A transfer whose VALID and READY are both high in a cycle
  // completes at the next edge.
  task automatic axi_step();
    @(posedge s_axi_aclk);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic aw_taken;
    logic w_taken;

    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken  = s_axi_wvalid && s_axi_wready;
      axi_step();
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    while (!s_axi_bvalid) begin
      axi_step();
    end
    resp = s_axi_bresp;
    axi_step();
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic ar_taken;

    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    do begin
      ar_taken = s_axi_arready;
      axi_step();
    end while (!ar_taken);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      axi_step();
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    axi_step();
  endtask

  // ==========================================================================
  // Failures and time-outs
  // ==========================================================================

  int     errors = 0;
  string  waiting_for = "";
  longint wait_start;
  longint wait_limit;

  task automatic error(input string message);
    $display("BIST error at core cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic fail(input string message);
    $display("BIST FAIL: %s", message);
    $fatal(1);
  endtask

  // The slave holds its READY outputs low until CORE_READY, so a core that
  // never gets ready stalls the polling read itself
  always @(posedge core_clk) begin
    if (waiting_for != "" && cycle - wait_start > wait_limit) begin
      fail($sformatf("time-out, no %s within %0d core cycles", waiting_for, wait_limit));
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("time-out, run longer than %0d core cycles", RUN_LIMIT));
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] status;
  logic [1:0]  resp;

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    axi_read(addr, data, resp);
    if (resp != 2'b00) begin
      error($sformatf("read of %04h answered %0d", addr, resp));
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    axi_write(addr, data, resp);
    if (resp != 2'b00) begin
      error($sformatf("write of %04h answered %0d", addr, resp));
    end
  endtask

  task automatic wait_core_ready(input string what);
    waiting_for = {"CORE_READY after ", what};
    wait_start  = cycle;
    wait_limit  = READY_LIMIT;
    status      = '0;
    while (!status[2]) begin
      read_register(REG_STATUS, status);
    end
    waiting_for = "";
    $display("BIST core ready %0d core cycles after %s", cycle - wait_start, what);
  endtask

  // ==========================================================================
  // Start state
  // ==========================================================================

  // The simulator's own random start gives every word of one macro the same
  // value, so the words are filled here
  task automatic fill_memories();
    for (int a = 0; a < 256; a++) begin
      dut.u_part0.\u_hunt_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part0.\u_slip_ram0/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part0.\u_slip_ram1/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part1.\u_hunt_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part1.\u_slip_ram0/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part1.\u_slip_ram1/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part2.\u_hunt_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part2.\u_slip_ram0/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part2.\u_slip_ram1/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part3.\u_hunt_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part3.\u_slip_ram0/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_part3.\u_slip_ram1/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
    end
    for (int a = 0; a < 64; a++) begin
      dut.\u_cnt/g_engine[0].u_ram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.\u_cnt/g_engine[1].u_ram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic string macro_name(input int n);
    if (n >= 12) begin
      return $sformatf("counter macro %0d", n - 12);
    end
    case (n % 3)
      0:       return $sformatf("partition %0d hunt", n / 3);
      1:       return $sformatf("partition %0d slip even", n / 3);
      default: return $sformatf("partition %0d slip odd", n / 3);
    endcase
  endfunction

  string       start;
  logic [31:0] result;
  logic [31:0] id;
  longint      start_cycle;
  longint      done_cycles;
  logic        busy_seen;
  int          failed;

  initial begin
    if (!$value$plusargs("start=%s", start)) begin
      start = "reset";
    end
    if (start == "random") begin
      fill_memories();
    end else if (start != "reset") begin
      fail($sformatf("start '%s' is neither random nor reset", start));
    end
    $display("BIST start state %s", start);

    // Resets asserted once the start state has settled
    #1;
    core_rst_n    = 1'b0;
    s_axi_aresetn = 1'b0;
    thru_rst_n    = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n    = 1'b1;
        s_axi_aresetn = 1'b1;
      end
      begin
        repeat (THRU_RESET_CYCLES) @(posedge thru_clk);
        @(negedge thru_clk);
        thru_rst_n = 1'b1;
      end
    join

    wait_core_ready("reset");
    read_register(REG_ID, id);
    if (id != ID_VALUE) begin
      error($sformatf("ID reads %08h", id));
    end

    // Every channel enabled, a quarter of them E3, then traffic
    for (int g = 0; g < PARTS * CHANNELS; g++) begin
      write_register(REG_CHAN_CFG + 16'(4 * g), {20'h0, 1'b1, (g % 4) == 3, 10'(g * 7)});
    end
    wait_core_ready("configuration");
    traffic = 1'b1;
    frame_pulse();
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    // Start in mid-traffic
    write_register(REG_CONTROL, 32'h1);
    start_cycle = cycle;
    $display("BIST started at core cycle %0d", start_cycle);

    // Poll until done
    waiting_for = "BIST_DONE";
    wait_start  = cycle;
    wait_limit  = DONE_LIMIT;
    busy_seen   = 1'b0;
    status      = '0;
    while (!status[1]) begin
      read_register(REG_STATUS, status);
      busy_seen |= status[0];
    end
    waiting_for = "";
    done_cycles = cycle - start_cycle;
    $display("BIST done seen %0d core cycles after the start write", done_cycles);
    if (!busy_seen) begin
      error("BIST_BUSY never read as 1");
    end
    if (status[0]) begin
      error("BIST_BUSY read as 1 with BIST_DONE");
    end
    if (done_cycles < DONE_MIN || done_cycles > DONE_MAX) begin
      error($sformatf("BIST_DONE after %0d core cycles, expected %0d to %0d", done_cycles, DONE_MIN, DONE_MAX));
    end

    // The read that finds BIST_DONE usually waits out the restart, because
    // the slave holds ARREADY low until CORE_READY returns
    wait_core_ready("the BIST_DONE read");
    if (!status[1]) begin
      error("BIST_DONE cleared by the restart");
    end

    // One line per macro
    read_register(REG_BIST_RESULT, result);
    failed = 0;
    for (int n = 0; n < MACROS; n++) begin
      $display("BIST macro %2d  %-22s %s", n, macro_name(n), result[n] ? "PASS" : "FAIL");
      if (!result[n]) begin
        failed++;
      end
    end
    if (result[31:MACROS] != '0) begin
      error($sformatf("BIST_RESULT reads %08h", result));
    end

    if (failed != 0) begin
      fail($sformatf("%0d of %0d macros failed, %0d other errors", failed, MACROS, errors));
    end else if (errors != 0) begin
      fail($sformatf("%0d errors", errors));
    end
    $display("BIST PASS");
    $finish;
  end

endmodule
