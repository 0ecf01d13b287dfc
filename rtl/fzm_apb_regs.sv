// ============================================================================
// fzm_apb_regs.sv : APB registers and crossings to the core
// ============================================================================

module fzm_apb_regs #(
  parameter int FILTER_LATENCY  = 0,
  parameter int APPLY_LATENCY   = 0,
  parameter int ENGINE_INTERVAL = 0,
  parameter int LANES           = 2
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        presetn_pin,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_unbias,
  output logic [1:0]  cfg_mod,
  output logic        clear_evt,
  input  logic        core_busy,
  input  logic [5:0]  errors,
  input  logic [15:0] count_filters,
  input  logic [15:0] count_vectors,
  input  logic [15:0] count_zero,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_recip_sat
);

  localparam logic [31:0] ID_VALUE = 32'h464D_0001;
  localparam int          STATUS_W = 1 + 6 + 5 * 16;

  // Register indices (byte offset / 4)
  localparam logic [3:0] REG_ID              = 4'h0;
  localparam logic [3:0] REG_CONTROL         = 4'h1;
  localparam logic [3:0] REG_MODULATION      = 4'h2;
  localparam logic [3:0] REG_STATUS          = 4'h3;
  localparam logic [3:0] REG_ERRORS          = 4'h4;
  localparam logic [3:0] REG_CLEAR           = 4'h5;
  localparam logic [3:0] REG_COUNT_FILTERS   = 4'h6;
  localparam logic [3:0] REG_COUNT_VECTORS   = 4'h7;
  localparam logic [3:0] REG_COUNT_ZERO      = 4'h8;
  localparam logic [3:0] REG_COUNT_DROPPED   = 4'h9;
  localparam logic [3:0] REG_COUNT_RECIP_SAT = 4'hA;
  localparam logic [3:0] REG_UNMAPPED        = 4'hB;
  localparam logic [3:0] REG_FILTER_LATENCY  = 4'hC;
  localparam logic [3:0] REG_APPLY_LATENCY   = 4'hD;
  localparam logic [3:0] REG_ENGINE_INTERVAL = 4'hE;
  localparam logic [3:0] REG_LANES           = 4'hF;

  logic                apb_rst_n;
  logic [3:0]          register_index;
  logic                mapped;
  logic                writable;
  logic                access_start;
  logic                access_error;
  logic                write_enable;
  logic                config_write;
  logic                clear_write;
  logic [31:0]         read_data;
  logic                read_clock;

  logic                control_enable;
  logic                control_unbias;
  logic [1:0]          modulation;

  logic                config_req;
  logic                config_ack;
  logic                config_ack_seen;
  logic                config_req_seen;
  logic                config_idle;
  logic                config_send;
  logic                config_capture;
  logic                config_dirty;
  logic                clear_pending;
  logic [4:0]          message;
  logic                config_clear;
  logic                capture_done;
  logic                core_ready;

  logic                status_req;
  logic                status_ack;
  logic                status_req_seen;
  logic                status_ack_seen;
  logic                status_idle;
  logic                status_capture;
  logic [4:0]          status_holdoff;
  logic                status_holdoff_done;
  logic [STATUS_W-1:0] status_data;
  logic [STATUS_W-1:0] status_copy;
  logic                status_data_clock;
  logic                status_copy_clock;

  logic                copy_busy;
  logic [5:0]          copy_errors;
  logic [15:0]         copy_filters;
  logic [15:0]         copy_vectors;
  logic [15:0]         copy_zero;
  logic [15:0]         copy_dropped;
  logic [15:0]         copy_recip_sat;

  // ==========================================================================
  // APB clock domain
  // ==========================================================================

  // APB reset
  // The registers are reset only at an edge that samples presetn low both at
  // the pin and in its pin register, and leave reset at the first edge that
  // samples it high, so that a setup phase in the first cycle with presetn
  // high needs no wait state.
  assign apb_rst_n = presetn | presetn_pin;

  // Address decode
  assign register_index = paddr[5:2];
  assign mapped         = (paddr[11:6] == 6'd0) & (register_index != REG_UNMAPPED);
  assign writable       = (register_index == REG_CONTROL)
                        | (register_index == REG_MODULATION)
                        | (register_index == REG_CLEAR);
  assign access_error   = ~mapped | (pwrite & ~writable);

  // Access start
  // An access starts at the end of its setup phase, or at the end of a waited
  // access phase whose setup phase fell in the reset. The raw pin keeps
  // pready low from the first cycle of presetn.
  assign access_start = presetn_pin & psel & ~(penable & pready);
  assign write_enable = access_start & pwrite & ~access_error;
  assign config_write = write_enable & (register_index != REG_CLEAR);
  assign clear_write  = write_enable & (register_index == REG_CLEAR) & pwdata[0];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= access_start;
      if (access_start) begin
        pslverr <= access_error;
      end
    end
  end

  // Read data
  always_comb begin
    read_data = 32'd0;
    case (register_index)
      REG_ID:              read_data = ID_VALUE;
      REG_CONTROL:         read_data = {30'd0, control_unbias, control_enable};
      REG_MODULATION:      read_data = {30'd0, modulation};
      REG_STATUS:          read_data = {30'd0, copy_busy, core_ready};
      REG_ERRORS:          read_data = {26'd0, copy_errors};
      REG_COUNT_FILTERS:   read_data = {16'd0, copy_filters};
      REG_COUNT_VECTORS:   read_data = {16'd0, copy_vectors};
      REG_COUNT_ZERO:      read_data = {16'd0, copy_zero};
      REG_COUNT_DROPPED:   read_data = {16'd0, copy_dropped};
      REG_COUNT_RECIP_SAT: read_data = {16'd0, copy_recip_sat};
      REG_FILTER_LATENCY:  read_data = {16'd0, 16'(FILTER_LATENCY)};
      REG_APPLY_LATENCY:   read_data = {16'd0, 16'(APPLY_LATENCY)};
      REG_ENGINE_INTERVAL: read_data = {16'd0, 16'(ENGINE_INTERVAL)};
      REG_LANES:           read_data = {28'd0, 4'(LANES)};
      default:             read_data = 32'd0;
    endcase
    if (paddr[11:6] != 6'd0) begin
      read_data = 32'd0;
    end
  end

  fzm_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (access_start | ~apb_rst_n),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!apb_rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= read_data;
    end
  end

  // Control registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      control_enable <= 1'b0;
      control_unbias <= 1'b1;
      modulation     <= 2'd0;
    end else if (write_enable) begin
      if (register_index == REG_CONTROL) begin
        control_enable <= pwdata[0];
        control_unbias <= pwdata[1];
      end
      if (register_index == REG_MODULATION) begin
        modulation <= pwdata[1:0];
      end
    end
  end

  // Configuration sender
  // The configuration is sent again after an APB reset, after a write, and
  // while the core reports no configuration, which covers a core reset.
  fzm_sync u_config_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (config_ack),
    .q     (config_ack_seen)
  );

  fzm_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_valid),
    .q     (core_ready)
  );

  assign config_idle = ~config_req & ~config_ack_seen;
  assign config_send = config_idle & (config_dirty | ~core_ready);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      config_req    <= 1'b0;
      config_dirty  <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      if (config_send) begin
        config_req <= 1'b1;
      end else if (config_ack_seen) begin
        config_req <= 1'b0;
      end
      config_dirty  <= config_write | clear_write | (config_dirty & ~config_send);
      clear_pending <= clear_write | (clear_pending & ~config_send);
    end
  end

  always_ff @(posedge pclk) begin
    if (config_send) begin
      message <= {clear_pending, modulation, control_unbias, control_enable};
    end
  end

  // Status receiver
  fzm_sync u_status_req_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  assign status_capture = status_req_seen & ~status_ack;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
    end
  end

  fzm_clock_gate u_status_copy_gate (
    .clk         (pclk),
    .enable      (status_capture | ~apb_rst_n),
    .test_enable (scan_en),
    .gclk        (status_copy_clock)
  );

  always_ff @(posedge status_copy_clock) begin
    if (!apb_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_data;
    end
  end

  assign {copy_busy, copy_errors, copy_filters, copy_vectors,
          copy_zero, copy_dropped, copy_recip_sat} = status_copy;

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // Configuration receiver
  fzm_sync u_config_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_req),
    .q     (config_req_seen)
  );

  assign config_capture = config_req_seen & ~config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack   <= 1'b0;
      capture_done <= 1'b0;
      cfg_valid    <= 1'b0;
      cfg_enable   <= 1'b0;
      cfg_unbias   <= 1'b0;
      cfg_mod      <= 2'd0;
      config_clear <= 1'b0;
    end else begin
      config_ack   <= config_req_seen;
      capture_done <= config_capture;
      if (config_capture) begin
        cfg_valid <= 1'b1;
        {config_clear, cfg_mod, cfg_unbias, cfg_enable} <= message;
      end
    end
  end

  assign clear_evt = capture_done & config_clear;

  // Status sender
  // After a core reset the sender waits 31 cycles before its first request,
  // so that a request cut short by the reset has left the APB side's
  // synchronizer before the held data changes.
  fzm_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  assign status_holdoff_done = &status_holdoff;
  assign status_idle         = ~status_req & ~status_ack_seen & status_holdoff_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_holdoff <= 5'd0;
      status_req     <= 1'b0;
    end else begin
      if (!status_holdoff_done) begin
        status_holdoff <= status_holdoff + 5'd1;
      end
      if (status_idle) begin
        status_req <= 1'b1;
      end else if (status_ack_seen) begin
        status_req <= 1'b0;
      end
    end
  end

  fzm_clock_gate u_status_data_gate (
    .clk         (clk),
    .enable      (status_idle),
    .test_enable (scan_en),
    .gclk        (status_data_clock)
  );

  always_ff @(posedge status_data_clock) begin
    status_data <= {core_busy, errors, count_filters, count_vectors,
                    count_zero, count_dropped, count_recip_sat};
  end

endmodule
