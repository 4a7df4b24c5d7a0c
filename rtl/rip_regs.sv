// AXI4-Lite register file with the interrupt sources.
module rip_regs #(
  parameter int LANES = 8
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // REGISTER PORT
  input  logic [11:0] reg_awaddr,
  input  logic        reg_awvalid,
  output logic        reg_awready,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  input  logic        reg_wvalid,
  output logic        reg_wready,
  output logic [1:0]  reg_bresp,
  output logic        reg_bvalid,
  input  logic        reg_bready,
  input  logic [11:0] reg_araddr,
  input  logic        reg_arvalid,
  output logic        reg_arready,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_rresp,
  output logic        reg_rvalid,
  input  logic        reg_rready,
  output logic        reg_irq,

  // CONTROL
  output logic        ctrl_power,
  output logic        ctrl_enable,
  output logic        ctrl_negative,
  output logic [7:0]  frame_bands_m1,

  // SEQUENCER
  input  logic [2:0]  power_state,
  input  logic        rail_good,
  input  logic        supply_fault,
  input  logic        rail_present,                 // pwr_rail_good at the port, not yet sampled

  // CORE STATUS
  input  logic        core_running,                 // synchronized core reset, high when released
  input  logic        core_idle,
  input  logic        rendering,
  input  logic        record_overflow_event,        // pulses of two clk cycles
  input  logic        span_overflow,
  input  logic        span_overflow_event,
  input  logic        frame_abort_event,
  input  logic [12:0] overflow_line,
  input  logic [15:0] dropped_beats,
  input  logic [15:0] frame_count,
  input  logic [9:0]  record_count,
  input  logic        band_wait
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_FRAME_BANDS = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_OVERFLOW_LINE = 10'h006;
  localparam logic [9:0] ADDR_DROPPED_BEATS = 10'h007;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h008;
  localparam logic [9:0] ADDR_RECORD_COUNT = 10'h009;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h03, 8'(LANES)};

  // INTERRUPT BITS
  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_RECORD_OVERFLOW = 1;
  localparam int IRQ_SPAN_OVERFLOW = 2;
  localparam int IRQ_FRAME_ABORT = 3;
  localparam int IRQ_SUPPLY_FAULT = 4;
  localparam int IRQ_BAND_LATE = 5;

  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;

  logic        aw_take;
  logic        w_take;
  logic        aw_held;                               // an address taken alone, waiting for its data
  logic        w_held;                                // data taken alone, waiting for its address
  logic [9:0]  aw_index_held;
  logic [7:0]  w_data_held;
  logic        w_strobe_held;
  logic        write_accept;
  logic [9:0]  write_index;
  logic [7:0]  write_data;
  logic        write_strobe;
  logic        write_mapped;
  logic        read_accept;
  logic [31:0] read_value;
  logic        read_mapped;

  logic        core_valid;
  logic        live_idle;
  logic        live_rendering;
  logic        live_record_overflow_event;
  logic        live_span_overflow;
  logic        live_span_overflow_event;
  logic        live_frame_abort_event;
  logic        live_band_wait;
  logic [12:0] live_overflow_line;
  logic [15:0] live_dropped_beats;
  logic [15:0] live_frame_count;
  logic [9:0]  live_record_count;

  logic [15:0] previous_frame_count;
  logic        frame_count_primed;

  // CORE VALUES
  // The clamps give 0 while the domain is isolated. Masking with the core
  // reset also gives 0 while the core is held in reset behind open clamps.
  // After a fall of pwr_rail_good the core's status is undefined until the
  // clamps close at the next reg_clk edge, so the port's own level masks it
  // at that edge.
  assign core_valid = core_running & rail_present;
  assign live_idle = core_idle & core_valid;
  assign live_rendering = rendering & core_valid;
  assign live_record_overflow_event = record_overflow_event & core_valid;
  assign live_span_overflow = span_overflow & core_valid;
  assign live_span_overflow_event = span_overflow_event & core_valid;
  assign live_frame_abort_event = frame_abort_event & core_valid;
  assign live_band_wait = band_wait & core_valid;
  assign live_overflow_line = overflow_line & {13{core_valid}};
  assign live_dropped_beats = dropped_beats & {16{core_valid}};
  assign live_frame_count = frame_count & {16{core_valid}};
  assign live_record_count = record_count & {10{core_valid}};

  // WRITE CHANNEL
  // Each channel is taken when it is offered. One that comes alone is held, and its ready stays low,
  // until the other arrives; the write is then accepted. The readies come from registers alone.
  assign reg_awready = reg_rst_n & ~reg_bvalid & ~aw_held;
  assign reg_wready = reg_rst_n & ~reg_bvalid & ~w_held;
  assign aw_take = reg_awvalid & reg_awready;
  assign w_take = reg_wvalid & reg_wready;
  assign write_accept = (aw_take | aw_held) & (w_take | w_held);
  assign write_index = aw_held ? aw_index_held : reg_awaddr[11:2];
  assign write_data = w_held ? w_data_held : reg_wdata[7:0];
  assign write_strobe = w_held ? w_strobe_held : reg_wstrb[0];

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      aw_index_held <= 10'd0;
      w_data_held <= 8'd0;
      w_strobe_held <= 1'b0;
    end else if (write_accept) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
        aw_index_held <= reg_awaddr[11:2];
      end
      if (w_take) begin
        w_held <= 1'b1;
        w_data_held <= reg_wdata[7:0];
        w_strobe_held <= reg_wstrb[0];
      end
    end
  end
  assign write_mapped = (write_index == ADDR_CTRL)
                      | (write_index == ADDR_FRAME_BANDS)
                      | (write_index == ADDR_IRQ_STATUS)
                      | (write_index == ADDR_IRQ_ENABLE);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_bvalid <= 1'b0;
      reg_bresp <= RESP_OKAY;
    end else if (write_accept) begin
      reg_bvalid <= 1'b1;
      reg_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (reg_bready) begin
      reg_bvalid <= 1'b0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ctrl_power <= 1'b0;
      ctrl_enable <= 1'b0;
      ctrl_negative <= 1'b0;
      frame_bands_m1 <= 8'hFF;
      irq_enable <= 6'd0;
    end else if (write_accept && write_strobe) begin
      if (write_index == ADDR_CTRL) begin
        ctrl_power <= write_data[0];
        ctrl_enable <= write_data[1];
        ctrl_negative <= write_data[2];
      end
      if (write_index == ADDR_FRAME_BANDS) begin
        frame_bands_m1 <= write_data[7:0];
      end
      if (write_index == ADDR_IRQ_ENABLE) begin
        irq_enable <= write_data[5:0];
      end
    end
  end

  // FRAME COUNT CHANGE
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      previous_frame_count <= 16'd0;
      frame_count_primed <= 1'b0;
    end else begin
      previous_frame_count <= live_frame_count;
      frame_count_primed <= 1'b1;
    end
  end

  assign irq_set[IRQ_FRAME_DONE] = frame_count_primed
                                 & (live_frame_count != previous_frame_count)
                                 & (live_frame_count != 16'd0);
  // The core's events are pulses of two clk cycles, so each is sampled at one reg_clk edge.
  assign irq_set[IRQ_RECORD_OVERFLOW] = live_record_overflow_event;
  assign irq_set[IRQ_SPAN_OVERFLOW] = live_span_overflow_event;
  assign irq_set[IRQ_FRAME_ABORT] = live_frame_abort_event;
  assign irq_set[IRQ_SUPPLY_FAULT] = supply_fault;
  assign irq_set[IRQ_BAND_LATE] = live_band_wait;

  // INTERRUPT STATUS
  // A set and a clear in the same cycle leave the bit set.
  assign irq_clear = (write_accept && write_strobe && write_index == ADDR_IRQ_STATUS) ? write_data[5:0] : 6'd0;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      irq_status <= 6'd0;
      reg_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  // READ CHANNEL
  assign reg_arready = reg_rst_n & ~reg_rvalid;
  assign read_accept = reg_arvalid & reg_arready;

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (reg_araddr[11:2])
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[0] = ctrl_power;
        read_value[1] = ctrl_enable;
        read_value[2] = ctrl_negative;
      end
      ADDR_FRAME_BANDS: begin
        read_value[7:0] = frame_bands_m1;
      end
      ADDR_STATUS: begin
        read_value[2:0] = power_state;
        read_value[4] = live_idle;
        read_value[5] = live_rendering;
        read_value[6] = rail_good;
      end
      ADDR_IRQ_STATUS: begin
        read_value[5:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[5:0] = irq_enable;
      end
      ADDR_OVERFLOW_LINE: begin
        read_value[12:0] = live_overflow_line;
        read_value[31] = live_span_overflow;
      end
      ADDR_DROPPED_BEATS: begin
        read_value[15:0] = live_dropped_beats;
      end
      ADDR_FRAME_COUNT: begin
        read_value[15:0] = live_frame_count;
      end
      ADDR_RECORD_COUNT: begin
        read_value[9:0] = live_record_count;
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rresp <= RESP_OKAY;
      reg_rdata <= 32'd0;
    end else if (read_accept) begin
      reg_rvalid <= 1'b1;
      reg_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      reg_rdata <= read_value;
    end else if (reg_rready) begin
      reg_rvalid <= 1'b0;
    end
  end

endmodule
