// ============================================================================
// frm_bist.sv
// March C- memory BIST for the partition macros
// ============================================================================

module frm_bist
  import frm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Handshake
  input  logic        bist_req,
  input  logic        hunt_idle,
  input  logic        slip_idle,
  input  logic        map_idle,
  output logic        busy,
  output logic        done,
  output logic [2:0]  pass,

  // BIST pins, shared by the three macros
  output logic        ram_bist_en,
  output logic        ram_a_men,
  output logic        ram_a_wen,
  output logic        ram_a_ren,
  output logic [7:0]  ram_a_addr,
  output logic [31:0] ram_a_din,
  output logic        ram_b_men,
  output logic        ram_b_ren,
  output logic [7:0]  ram_b_addr,

  // Read data
  input  logic [31:0] hunt_a_dout,
  input  logic        hunt_a_fresh,
  input  logic [31:0] hunt_b_dout,
  input  logic        hunt_b_fresh,
  input  logic [31:0] slip0_a_dout,
  input  logic        slip0_a_fresh,
  input  logic [31:0] slip1_a_dout,
  input  logic        slip1_a_fresh,
  input  logic [31:0] slip0_b_word,
  input  logic [31:0] slip1_b_word
);

  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 3;

  typedef enum logic [2:0] {
    IDLE,
    FREEZE,
    GAP,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic [1:0]  drain;
  logic        complete;

  // ==========================================================================
  // March C- elements
  // ==========================================================================

  //   0  w0     up
  //   1  r0 w1  up
  //   2  r1 w0  up
  //   3  r0 w1  down
  //   4  r1 w0  down
  //   5  r0     up

  logic        descending;
  logic        has_read;
  logic        has_write;
  logic        read_value;
  logic        write_value;
  logic        step_read;
  logic        step_write;
  logic        address_last;
  logic        element_last;

  always_comb begin
    descending   = (element == 3'd3) || (element == 3'd4);
    has_read     = element != 3'd0;
    has_write    = element != 3'(LAST_ELEMENT);
    read_value   = (element == 3'd2) || (element == 3'd4);
    write_value  = (element == 3'd1) || (element == 3'd3);
    step_read    = has_read && !write_phase;
    step_write   = has_write && (write_phase || !has_read);
    address_last = descending ? (address == 8'd0) : (address == 8'd255);
    element_last = element == 3'(LAST_ELEMENT);
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      drain       <= '0;
      complete    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_req) begin
            state <= FREEZE;
          end
        end

        FREEZE: begin
          if (!bist_req) begin
            state <= IDLE;
          end else if (hunt_idle && slip_idle && map_idle) begin
            state <= GAP;
          end
        end

        GAP: begin
          state <= ENABLE;
        end

        ENABLE: begin
          state       <= MARCH;
          element     <= '0;
          address     <= '0;
          write_phase <= 1'b0;
          complete    <= 1'b0;
        end

        MARCH: begin
          if (!bist_req) begin
            state <= DRAIN;
            drain <= '0;
          end else if (step_read && has_write) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!address_last) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (!element_last) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end else begin
              state    <= DRAIN;
              drain    <= '0;
              complete <= 1'b1;
            end
          end
        end

        DRAIN: begin
          drain <= drain + 2'd1;
          if (drain == 2'(DRAIN_CYCLES - 1)) begin
            state <= DISABLE;
          end
        end

        DISABLE: begin
          if (bist_req && complete) begin
            state <= FINISH;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          if (!bist_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Every MEN is low in the cycles on either side of a BIST_EN change. GAP
  // and ENABLE give them before the march, the last DRAIN cycles and DISABLE
  // after it.
  logic operate;

  assign operate = (state == MARCH) && bist_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_en <= 1'b0;
      ram_a_men   <= 1'b0;
      ram_a_wen   <= 1'b0;
      ram_a_ren   <= 1'b0;
      ram_a_addr  <= '0;
      ram_a_din   <= '0;
      ram_b_men   <= 1'b0;
      ram_b_ren   <= 1'b0;
      ram_b_addr  <= '0;
    end else begin
      ram_bist_en <= (state == GAP) || (state == ENABLE) || (state == MARCH) ||
                     ((state == DRAIN) && (drain != 2'(DRAIN_CYCLES - 1)));
      ram_a_men   <= operate;
      ram_a_wen   <= operate && step_write;
      ram_a_ren   <= operate && step_read;
      ram_a_addr  <= address;
      ram_a_din   <= {32{write_value}};
      ram_b_men   <= operate && step_read;
      ram_b_ren   <= operate && step_read;
      ram_b_addr  <= address;
    end
  end

  // ==========================================================================
  // Read check
  // ==========================================================================

  logic        check_issue;
  logic        check_value;
  logic [2:0]  check_valid;
  logic [2:0]  check_expect;
  logic [31:0] hunt_a_word;
  logic [31:0] hunt_b_word;
  logic [31:0] slip0_a_word;
  logic [31:0] slip1_a_word;
  logic [2:0]  fail;

  assign check_issue = operate && step_read;
  assign check_value = read_value;

  // Read data registered from the macros, each in the cycle after a read of
  // its port, so that a register holds its reset value until that port's
  // first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_a_word  <= '0;
      hunt_b_word  <= '0;
      slip0_a_word <= '0;
      slip1_a_word <= '0;
    end else begin
      if (hunt_a_fresh) begin
        hunt_a_word <= hunt_a_dout;
      end
      if (hunt_b_fresh) begin
        hunt_b_word <= hunt_b_dout;
      end
      if (slip0_a_fresh) begin
        slip0_a_word <= slip0_a_dout;
      end
      if (slip1_a_fresh) begin
        slip1_a_word <= slip1_a_dout;
      end
    end
  end

  function automatic logic word_bad(input logic [31:0] word, input logic value);
    word_bad = word != {32{value}};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= '0;
      check_expect <= '0;
      fail         <= '0;
    end else begin
      check_valid  <= {check_valid[1:0], check_issue};
      check_expect <= {check_expect[1:0], check_value};
      if (state == ENABLE) begin
        fail <= '0;
      end else if (check_valid[2]) begin
        fail[0] <= fail[0] || word_bad(hunt_a_word, check_expect[2]) ||
                              word_bad(hunt_b_word, check_expect[2]);
        fail[1] <= fail[1] || word_bad(slip0_a_word, check_expect[2]) ||
                              word_bad(slip0_b_word, check_expect[2]);
        fail[2] <= fail[2] || word_bad(slip1_a_word, check_expect[2]) ||
                              word_bad(slip1_b_word, check_expect[2]);
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= '0;
    end else begin
      done <= state == FINISH;
      if (state == DISABLE) begin
        pass <= ~fail;
      end
    end
  end

endmodule
