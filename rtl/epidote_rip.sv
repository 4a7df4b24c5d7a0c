// Run-length rasterizer block of the laser direct imager controller.
module epidote_rip #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // OBJECT STREAM
  input  logic [63:0]  obj_tdata,
  input  logic         obj_tvalid,
  output logic         obj_tready,
  input  logic         obj_tlast,
  input  logic         obj_tuser,

  // BITMAP STREAM
  output logic [127:0] pix_tdata,
  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic         pix_tlast,
  output logic         pix_tuser,

  // NEIGHBOR BUS
  input  logic [255:0] bus_in_data,
  input  logic         bus_in_valid,
  output logic [255:0] bus_out_data,
  output logic         bus_out_valid,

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

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic         core_clk;
  logic         core_rst_n;
  logic         core_enable;
  logic [7:0]   core_frame_bands_m1;
  logic         core_negative;
  logic         core_drain_req;

  logic         core_obj_tready;
  logic [127:0] core_pix_tdata;
  logic         core_pix_tvalid;
  logic         core_pix_tlast;
  logic         core_pix_tuser;
  logic         core_idle;
  logic         core_rendering;
  logic         core_record_overflow_event;
  logic         core_span_overflow;
  logic         core_span_overflow_event;
  logic         core_frame_abort_event;
  logic [12:0]  core_overflow_line;
  logic [15:0]  core_dropped_beats;
  logic [15:0]  core_frame_count;
  logic [9:0]   core_record_count;
  logic         core_band_wait;

  // ALWAYS-ON DOMAIN
  rip_aon #(
    .LANES (LANES)
  ) u_aon (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .reg_awaddr           (reg_awaddr),
    .reg_awvalid          (reg_awvalid),
    .reg_awready          (reg_awready),
    .reg_wdata            (reg_wdata),
    .reg_wstrb            (reg_wstrb),
    .reg_wvalid           (reg_wvalid),
    .reg_wready           (reg_wready),
    .reg_bresp            (reg_bresp),
    .reg_bvalid           (reg_bvalid),
    .reg_bready           (reg_bready),
    .reg_araddr           (reg_araddr),
    .reg_arvalid          (reg_arvalid),
    .reg_arready          (reg_arready),
    .reg_rdata            (reg_rdata),
    .reg_rresp            (reg_rresp),
    .reg_rvalid           (reg_rvalid),
    .reg_rready           (reg_rready),
    .reg_irq              (reg_irq),
    .pwr_rail_on          (pwr_rail_on),
    .pwr_rail_good        (pwr_rail_good),
    .bus_in_data          (bus_in_data),
    .bus_in_valid         (bus_in_valid),
    .bus_out_data         (bus_out_data),
    .bus_out_valid        (bus_out_valid),
    .obj_tready           (obj_tready),
    .pix_tdata            (pix_tdata),
    .pix_tvalid           (pix_tvalid),
    .pix_tlast            (pix_tlast),
    .pix_tuser            (pix_tuser),
    .scan_out             (scan_out),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .core_enable          (core_enable),
    .core_frame_bands_m1  (core_frame_bands_m1),
    .core_negative        (core_negative),
    .core_drain_req       (core_drain_req),
    .core_obj_tready      (core_obj_tready),
    .core_pix_tdata       (core_pix_tdata),
    .core_pix_tvalid      (core_pix_tvalid),
    .core_pix_tlast       (core_pix_tlast),
    .core_pix_tuser       (core_pix_tuser),
    .core_idle            (core_idle),
    .core_rendering       (core_rendering),
    .core_record_overflow_event (core_record_overflow_event),
    .core_span_overflow   (core_span_overflow),
    .core_span_overflow_event (core_span_overflow_event),
    .core_frame_abort_event (core_frame_abort_event),
    .core_overflow_line   (core_overflow_line),
    .core_dropped_beats   (core_dropped_beats),
    .core_frame_count     (core_frame_count),
    .core_record_count    (core_record_count),
    .core_band_wait       (core_band_wait)
  );

  // SWITCHED DOMAIN
  rip_core #(
    .LANES (LANES)
  ) u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .obj_tdata       (obj_tdata),
    .obj_tvalid      (obj_tvalid),
    .obj_tready      (core_obj_tready),
    .obj_tlast       (obj_tlast),
    .obj_tuser       (obj_tuser),
    .pix_tdata       (core_pix_tdata),
    .pix_tvalid      (core_pix_tvalid),
    .pix_tready      (pix_tready),
    .pix_tlast       (core_pix_tlast),
    .pix_tuser       (core_pix_tuser),
    .enable          (core_enable),
    .frame_bands_m1  (core_frame_bands_m1),
    .negative        (core_negative),
    .drain_req       (core_drain_req),
    .core_idle       (core_idle),
    .rendering       (core_rendering),
    .record_overflow_event (core_record_overflow_event),
    .span_overflow   (core_span_overflow),
    .span_overflow_event (core_span_overflow_event),
    .frame_abort_event (core_frame_abort_event),
    .overflow_line   (core_overflow_line),
    .dropped_beats   (core_dropped_beats),
    .frame_count     (core_frame_count),
    .record_count    (core_record_count),
    .band_wait       (core_band_wait)
  );

endmodule
