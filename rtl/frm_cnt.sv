// ============================================================================
// frm_cnt.sv
// Error counters in the two single-port macros
// ============================================================================

module frm_cnt
  import frm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Event flushes from the partitions
  input  logic [PARTS-1:0]               evt_valid,
  input  logic [PARTS*CHAN_W-1:0]        evt_chan,
  input  logic [PARTS*EVENTS*EVT_W-1:0]  evt_data,

  // Counter read handshake
  input  logic                           read_req,
  input  logic                           read_macro,
  input  logic [5:0]                     read_word,
  input  logic [1:0]                     read_lane,
  output logic                           read_ack,
  output logic                           read_error,
  output logic [15:0]                    read_data,

  // Clear and BIST control
  input  logic                           clear_start,
  output logic                           clear_busy,
  input  logic                           freeze,
  output logic                           idle,

  // Macro BIST port, shared by both macros
  input  logic                           bist_en,
  input  logic                           bist_men,
  input  logic                           bist_wen,
  input  logic                           bist_ren,
  input  logic [5:0]                     bist_addr,
  input  logic [63:0]                    bist_din,
  output logic [127:0]                   ram_data
);

  localparam int FLUSH_W = EVENTS * EVT_W;
  localparam int HALF_W  = FLUSH_W / 2;

  typedef enum logic [3:0] {
    IDLE,
    FLUSH_READ_LOW,
    FLUSH_READ_HIGH,
    FLUSH_GAP,
    FLUSH_WRITE_LOW,
    FLUSH_WRITE_HIGH,
    READ_WORD,
    READ_CLEAR,
    CLEAR
  } state_t;

  // Saturating add of four increments to four counters
  function automatic logic [63:0] add_events(logic [63:0] word, logic [HALF_W-1:0] step);
    logic [63:0] result;
    logic [16:0] sum;
    for (int lane = 0; lane < 4; lane++) begin
      sum = {1'b0, word[16*lane +: 16]} + 17'(step[EVT_W*lane +: EVT_W]);
      result[16*lane +: 16] = sum[16] ? 16'hFFFF : sum[15:0];
    end
    return result;
  endfunction

  logic [1:0]  deliver;
  logic [1:0]  engine_idle;
  logic [1:0]  engine_clear;
  logic [1:0]  read_take;
  logic        read_taken;
  logic        error_take;

  // Reads during BIST end with an error at once
  assign error_take = read_req & ~read_taken & ~read_ack & freeze;

  // ==========================================================================
  // One engine per macro
  // ==========================================================================

  for (genvar m = 0; m < 2; m++) begin : g_engine

    // Macro 0 serves partitions 0 and 2, macro 1 partitions 1 and 3
    logic [1:0]              pend_valid;
    logic [CHAN_W-1:0]       pend_chan [2];
    logic [FLUSH_W-1:0]      pend_data [2];
    logic                    prefer;

    state_t                  state;
    state_t                  state_next;
    logic                    clear_pending;
    logic [5:0]              clear_addr;
    logic [5:0]              op_base;
    logic [FLUSH_W-1:0]      op_step;
    logic                    take_flush;
    logic                    take_source;
    logic                    take_read;
    logic                    delivering;

    logic                    ram_men;
    logic                    ram_wen;
    logic                    ram_ren;
    logic [5:0]              ram_addr;
    logic [63:0]             ram_din;
    logic [3:0]              ram_lanes;
    logic [63:0]             ram_bm;
    logic [63:0]             ram_dout;
    logic                    ram_fresh;
    logic [63:0]             ram_q;

    logic                    men_next;
    logic                    wen_next;
    logic                    ren_next;
    logic [5:0]              addr_next;
    logic [63:0]             din_next;
    logic [3:0]              lanes_next;

    // Pending flush per partition
    for (genvar s = 0; s < 2; s++) begin : g_source
      localparam int P = m + 2*s;

      logic arrive;

      assign arrive = evt_valid[P]
                    & (evt_chan[P*CHAN_W +: CHAN_W] < CHAN_W'(CHANNELS))
                    & ~clear_busy
                    & ~freeze;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pend_valid[s] <= 1'b0;
          pend_chan[s]  <= '0;
          pend_data[s]  <= '0;
        end else begin
          if (clear_start) begin
            pend_valid[s] <= 1'b0;
          end else if (arrive) begin
            pend_valid[s] <= 1'b1;
            pend_chan[s]  <= evt_chan[P*CHAN_W +: CHAN_W];
            pend_data[s]  <= evt_data[P*FLUSH_W +: FLUSH_W];
          end else if (take_flush && take_source == 1'(s)) begin
            pend_valid[s] <= 1'b0;
          end
        end
      end
    end

    // Next operation
    logic choose;

    assign choose = (state == IDLE)
                  | (state == FLUSH_WRITE_HIGH)
                  | (state == READ_CLEAR)
                  | ((state == CLEAR) & (clear_addr == 6'd63));

    always_comb begin
      take_flush   = 1'b0;
      take_source  = 1'b0;
      take_read    = 1'b0;
      state_next   = state;

      case (state)
        FLUSH_READ_LOW:  state_next = FLUSH_READ_HIGH;
        FLUSH_READ_HIGH: state_next = FLUSH_GAP;
        FLUSH_GAP:       state_next = FLUSH_WRITE_LOW;
        FLUSH_WRITE_LOW: state_next = FLUSH_WRITE_HIGH;
        READ_WORD:       state_next = READ_CLEAR;
        default:         state_next = state;
      endcase

      // Flushes before reads, alternating between the two partitions
      if (choose) begin
        state_next = IDLE;
        if (clear_pending && state != CLEAR) begin
          state_next = CLEAR;
        end else if (clear_pending || freeze) begin
          state_next = IDLE;
        end else if (pend_valid[prefer]) begin
          state_next  = FLUSH_READ_LOW;
          take_flush  = 1'b1;
          take_source = prefer;
        end else if (pend_valid[~prefer]) begin
          state_next  = FLUSH_READ_LOW;
          take_flush  = 1'b1;
          take_source = ~prefer;
        end else if (read_req && !read_taken && !read_ack && read_macro == 1'(m)) begin
          state_next   = READ_WORD;
          take_read    = 1'b1;
        end
      end
    end

    // Macro inputs for the next cycle
    always_comb begin
      men_next   = 1'b0;
      wen_next   = 1'b0;
      ren_next   = 1'b0;
      addr_next  = ram_addr;
      din_next   = ram_din;
      lanes_next = ram_lanes;

      case (state_next)
        FLUSH_READ_LOW: begin
          men_next   = 1'b1;
          ren_next   = 1'b1;
          addr_next  = {(take_source ? 5'(CHANNELS) : 5'd0) + 5'(pend_chan[take_source]), 1'b0};
        end
        FLUSH_READ_HIGH: begin
          men_next   = 1'b1;
          ren_next   = 1'b1;
          addr_next  = {op_base[5:1], 1'b1};
        end
        FLUSH_WRITE_LOW: begin
          men_next   = 1'b1;
          wen_next   = 1'b1;
          addr_next  = op_base;
          din_next   = add_events(ram_q, op_step[HALF_W-1:0]);
          lanes_next = '1;
        end
        FLUSH_WRITE_HIGH: begin
          men_next   = 1'b1;
          wen_next   = 1'b1;
          addr_next  = {op_base[5:1], 1'b1};
          din_next   = add_events(ram_q, op_step[FLUSH_W-1:HALF_W]);
          lanes_next = '1;
        end
        READ_WORD: begin
          men_next   = 1'b1;
          ren_next   = 1'b1;
          addr_next  = read_word;
        end
        READ_CLEAR: begin
          men_next   = 1'b1;
          wen_next   = 1'b1;
          din_next   = '0;
          lanes_next = 4'b0001 << read_lane;
        end
        CLEAR: begin
          men_next   = 1'b1;
          wen_next   = 1'b1;
          addr_next  = (state == CLEAR) ? clear_addr + 1'b1 : 6'd0;
          din_next   = '0;
          lanes_next = '1;
        end
        default: begin
        end
      endcase
    end

    // Engine state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state         <= IDLE;
        clear_pending <= 1'b1;
        clear_addr    <= '0;
        prefer        <= 1'b0;
        op_base       <= '0;
        op_step       <= '0;
        delivering    <= 1'b0;
      end else begin
        state      <= state_next;
        delivering <= (state == READ_CLEAR);

        if (clear_start) begin
          clear_pending <= 1'b1;
        end else if (state == CLEAR && clear_addr == 6'd63) begin
          clear_pending <= 1'b0;
        end

        if (state_next == CLEAR) begin
          clear_addr <= addr_next;
        end

        if (take_flush) begin
          prefer  <= ~take_source;
          op_base <= addr_next;
          op_step <= pend_data[take_source];
        end
      end
    end

    // Macro input registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_men   <= 1'b0;
        ram_wen   <= 1'b0;
        ram_ren   <= 1'b0;
        ram_addr  <= '0;
        ram_din   <= '0;
        ram_lanes <= '0;
      end else begin
        ram_men   <= men_next;
        ram_wen   <= wen_next;
        ram_ren   <= ren_next;
        ram_addr  <= addr_next;
        ram_din   <= din_next;
        ram_lanes <= lanes_next;
      end
    end

    // Bit mask per 16-bit counter lane
    assign ram_bm = {{16{ram_lanes[3]}}, {16{ram_lanes[2]}}, {16{ram_lanes[1]}}, {16{ram_lanes[0]}}};

    frm_sram_1p u_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (ram_men),
      .wen       (ram_wen),
      .ren       (ram_ren),
      .addr      (ram_addr),
      .din       (ram_din),
      .bm        (ram_bm),
      .dout      (ram_dout),
      .fresh     (ram_fresh),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   ('1)
    );

    // Read data straight into a register, in the cycle after each read, so
    // that the register holds its reset value until the macro's first read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_q <= '0;
      end else if (ram_fresh) begin
        ram_q <= ram_dout;
      end
    end

    assign ram_data[64*m +: 64] = ram_q;
    assign read_take[m]         = take_read;
    assign deliver[m]           = delivering;
    assign engine_idle[m]       = (state == IDLE) & ~delivering;
    assign engine_clear[m]      = clear_pending | (state == CLEAR);

  end

  // ==========================================================================
  // Read handshake and status
  // ==========================================================================

  logic [63:0] deliver_word;

  assign deliver_word = deliver[1] ? g_engine[1].ram_q : g_engine[0].ram_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      read_ack   <= 1'b0;
      read_error <= 1'b0;
      read_data  <= '0;
    end else begin
      read_taken <= read_req & (read_taken | (|read_take) | error_take);
      read_ack   <= read_req & (read_ack | (|deliver) | error_take);

      if (|deliver) begin
        read_error <= 1'b0;
        read_data  <= deliver_word[16*read_lane +: 16];
      end else if (error_take) begin
        read_error <= 1'b1;
        read_data  <= '0;
      end
    end
  end

  assign clear_busy = |engine_clear;
  assign idle       = &engine_idle;

endmodule
