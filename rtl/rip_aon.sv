// Always-on logic: register port, power sequencer, resets, clamps and bus stages.
module rip_aon #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // REGISTER PORT
  input  logic [11:0]  reg_awaddr,
  input  logic         reg_awvalid,
  output logic         reg_awready,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_wstrb,
  input  logic         reg_wvalid,
  output logic         reg_wready,
  output logic [1:0]   reg_bresp,
  output logic         reg_bvalid,
  input  logic         reg_bready,
  input  logic [11:0]  reg_araddr,
  input  logic         reg_arvalid,
  output logic         reg_arready,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_rresp,
  output logic         reg_rvalid,
  input  logic         reg_rready,
  output logic         reg_irq,

  // POWER CONTROL
  output logic         pwr_rail_on,
  input  logic         pwr_rail_good,

  // NEIGHBOR BUS
  input  logic [255:0] bus_in_data,
  input  logic         bus_in_valid,
  output logic [255:0] bus_out_data,
  output logic         bus_out_valid,

  // CLAMPED PORTS
  output logic         obj_tready,
  output logic [127:0] pix_tdata,
  output logic         pix_tvalid,
  output logic         pix_tlast,
  output logic         pix_tuser,
  output logic [17:0]  scan_out,

  // TO THE CORE
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         core_enable,
  output logic [7:0]   core_frame_bands_m1,
  output logic         core_negative,
  output logic         core_drain_req,

  // FROM THE CORE
  input  logic         core_obj_tready,
  input  logic [127:0] core_pix_tdata,
  input  logic         core_pix_tvalid,
  input  logic         core_pix_tlast,
  input  logic         core_pix_tuser,
  input  logic         core_idle,
  input  logic         core_rendering,
  input  logic         core_record_overflow_event,
  input  logic         core_span_overflow,
  input  logic         core_span_overflow_event,
  input  logic         core_frame_abort_event,
  input  logic [12:0]  core_overflow_line,
  input  logic [15:0]  core_dropped_beats,
  input  logic [15:0]  core_frame_count,
  input  logic [9:0]   core_record_count,
  input  logic         core_band_wait
);

  localparam int STATUS_WIDTH = 61;

  logic                    clk_rst_n;               // clk domain, synchronized
  logic                    reg_domain_rst_n;        // reg_clk domain, synchronized
  logic                    core_reset_request_n;
  logic                    iso_n;
  logic                    clock_enable;
  logic                    sequencer_core_rst_n;
  logic                    ctrl_power;
  logic [2:0]              power_state;
  logic                    rail_good;
  logic                    supply_fault;
  logic [STATUS_WIDTH-1:0] status_raw;
  logic [STATUS_WIDTH-1:0] status_clamped;

  logic                    idle_clamped;
  logic                    rendering_clamped;
  logic                    record_overflow_event_clamped;
  logic                    span_overflow_clamped;
  logic                    span_overflow_event_clamped;
  logic                    frame_abort_event_clamped;
  logic [12:0]             overflow_line_clamped;
  logic [15:0]             dropped_beats_clamped;
  logic [15:0]             frame_count_clamped;
  logic [9:0]              record_count_clamped;
  logic                    band_wait_clamped;

  // RESET SYNCHRONIZERS
  rip_reset_sync u_clk_reset_sync (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_in_n   (rst_n),
    .test_reset_n (rst_n),
    .reset_out_n  (clk_rst_n)
  );

  rip_reset_sync u_reg_reset_sync (
    .clk          (reg_clk),
    .test_mode    (test_mode),
    .reset_in_n   (reg_rst_n),
    .test_reset_n (reg_rst_n),
    .reset_out_n  (reg_domain_rst_n)
  );

  // The sequencer's request crosses from reg_clk as a level and is
  // synchronized on the free-running clk, because the core clock may be stopped.
  assign core_reset_request_n = rst_n & sequencer_core_rst_n;

  rip_reset_sync u_core_reset_sync (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_in_n   (core_reset_request_n),
    .test_reset_n (rst_n),
    .reset_out_n  (core_rst_n)
  );

  // SWITCHED CLOCK
  rip_clock_gate u_core_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // SEQUENCER
  rip_power_seq u_power_seq (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_domain_rst_n),
    .test_mode     (test_mode),
    .power_request (ctrl_power),
    .pwr_rail_good (pwr_rail_good),
    .core_idle     (idle_clamped),
    .pwr_rail_on   (pwr_rail_on),
    .iso_n         (iso_n),
    .clock_enable  (clock_enable),
    .core_rst_n    (sequencer_core_rst_n),
    .drain_req     (core_drain_req),
    .state         (power_state),
    .supply_fault  (supply_fault),
    .rail_good     (rail_good)
  );

  // REGISTERS
  rip_regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_domain_rst_n),
    .reg_awaddr      (reg_awaddr),
    .reg_awvalid     (reg_awvalid),
    .reg_awready     (reg_awready),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_wvalid      (reg_wvalid),
    .reg_wready      (reg_wready),
    .reg_bresp       (reg_bresp),
    .reg_bvalid      (reg_bvalid),
    .reg_bready      (reg_bready),
    .reg_araddr      (reg_araddr),
    .reg_arvalid     (reg_arvalid),
    .reg_arready     (reg_arready),
    .reg_rdata       (reg_rdata),
    .reg_rresp       (reg_rresp),
    .reg_rvalid      (reg_rvalid),
    .reg_rready      (reg_rready),
    .reg_irq         (reg_irq),
    .ctrl_power      (ctrl_power),
    .ctrl_enable     (core_enable),
    .ctrl_negative   (core_negative),
    .frame_bands_m1  (core_frame_bands_m1),
    .power_state     (power_state),
    .rail_good       (rail_good),
    .supply_fault    (supply_fault),
    .rail_present    (pwr_rail_good),
    .core_running    (core_rst_n),
    .core_idle       (idle_clamped),
    .rendering       (rendering_clamped),
    .record_overflow_event (record_overflow_event_clamped),
    .span_overflow   (span_overflow_clamped),
    .span_overflow_event (span_overflow_event_clamped),
    .frame_abort_event (frame_abort_event_clamped),
    .overflow_line   (overflow_line_clamped),
    .dropped_beats   (dropped_beats_clamped),
    .frame_count     (frame_count_clamped),
    .record_count    (record_count_clamped),
    .band_wait       (band_wait_clamped)
  );

  // NEIGHBOR BUS STAGES
  rip_bus_pipe u_bus_pipe (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .in_data   (bus_in_data),
    .in_valid  (bus_in_valid),
    .out_data  (bus_out_data),
    .out_valid (bus_out_valid)
  );

  // PORT CLAMPS
  rip_clamp #(
    .WIDTH (1)
  ) u_clamp_obj (
    .signal_in  (core_obj_tready),
    .iso_n      (iso_n),
    .signal_out (obj_tready)
  );

  rip_clamp #(
    .WIDTH (131)
  ) u_clamp_pix (
    .signal_in  ({core_pix_tuser, core_pix_tlast, core_pix_tvalid, core_pix_tdata}),
    .iso_n      (iso_n),
    .signal_out ({pix_tuser, pix_tlast, pix_tvalid, pix_tdata})
  );

  // SCAN OUTPUT CLAMPS
  // The switched chains are stitched in the layout, which connects each
  // chain's last flop to its clamp input; until then the inputs are tied low.
  rip_clamp #(
    .WIDTH (16)
  ) u_clamp_scan (
    .signal_in  (16'd0),
    .iso_n      (iso_n),
    .signal_out (scan_out[15:0])
  );

  // The always-on chains end on ports directly once stitched.
  assign scan_out[17:16] = 2'd0;

  // BAND WAIT CLAMP
  // The band wait has a clamp of its own, beside the register logic that reads it.
  rip_clamp #(
    .WIDTH (1)
  ) u_clamp_band_wait (
    .signal_in  (core_band_wait),
    .iso_n      (iso_n),
    .signal_out (band_wait_clamped)
  );

  // STATUS CLAMPS
  assign status_raw = {core_idle,
                       core_rendering,
                       core_record_overflow_event,
                       core_span_overflow,
                       core_span_overflow_event,
                       core_frame_abort_event,
                       core_overflow_line,
                       core_dropped_beats,
                       core_frame_count,
                       core_record_count};

  rip_clamp #(
    .WIDTH (STATUS_WIDTH)
  ) u_clamp_status (
    .signal_in  (status_raw),
    .iso_n      (iso_n),
    .signal_out (status_clamped)
  );

  assign {idle_clamped,
          rendering_clamped,
          record_overflow_event_clamped,
          span_overflow_clamped,
          span_overflow_event_clamped,
          frame_abort_event_clamped,
          overflow_line_clamped,
          dropped_beats_clamped,
          frame_count_clamped,
          record_count_clamped} = status_clamped;

endmodule
