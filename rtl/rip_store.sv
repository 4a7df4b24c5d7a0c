// Record store, band table and band-valid flags, shared by the intake and the dispatcher.
module rip_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        intake_record_write,
  input  logic [8:0]  intake_record_address,
  input  logic [63:0] intake_record_beat0,
  input  logic [63:0] intake_record_beat1,
  input  logic        intake_link_write,
  input  logic [8:0]  intake_link_address,
  input  logic [8:0]  intake_link_pointer,
  input  logic        intake_table_read,
  input  logic        intake_table_write,
  input  logic [7:0]  intake_table_band,
  input  logic [31:0] intake_table_wdata,
  input  logic [31:0] intake_table_wmask,
  input  logic        band_valid_clear,
  input  logic        band_valid_set,
  output logic        intake_band_valid,
  input  logic        dispatch_record_read,
  input  logic [8:0]  dispatch_record_address,
  input  logic        dispatch_link_write,
  input  logic [8:0]  dispatch_link_address,
  input  logic [8:0]  dispatch_link_pointer,
  input  logic        dispatch_table_read,
  input  logic [7:0]  dispatch_table_band,
  output logic        dispatch_band_valid,
  output logic [63:0] record_beat0,                // two cycles after dispatch_record_read
  output logic [63:0] record_beat1,
  output logic [31:0] table_rdata                  // two cycles after a table read
);

  // The intake and the dispatcher never use the store in the same frame phase, and each of them
  // makes at most one access per SRAM per cycle, so the port selects below need no arbitration.

  // RECORD STORE
  logic [63:0] beat0_rdata [2];
  logic [63:0] beat1_rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        record_write;
    logic        intake_link;
    logic        dispatch_link;
    logic        record_read;
    logic        beat0_enable;
    logic        beat0_write;
    logic [7:0]  beat0_address;
    logic [63:0] beat0_wdata;
    logic [63:0] beat0_wmask;
    logic [8:0]  link_pointer;
    logic        beat1_enable;
    logic [7:0]  beat1_address;

    assign record_write = intake_record_write & (intake_record_address[8] == 1'(half));
    assign intake_link = intake_link_write & (intake_link_address[8] == 1'(half));
    assign dispatch_link = dispatch_link_write & (dispatch_link_address[8] == 1'(half));
    assign record_read = dispatch_record_read & (dispatch_record_address[8] == 1'(half));

    // Beat-0 word and next pointer
    assign beat0_enable = record_write | intake_link | dispatch_link | record_read;
    assign beat0_write = record_write | intake_link | dispatch_link;
    assign link_pointer = intake_link ? intake_link_pointer : dispatch_link_pointer;

    always_comb begin
      if (record_write) begin
        beat0_address = intake_record_address[7:0];
      end else if (intake_link) begin
        beat0_address = intake_link_address[7:0];
      end else if (dispatch_link) begin
        beat0_address = dispatch_link_address[7:0];
      end else begin
        beat0_address = dispatch_record_address[7:0];
      end
    end

    assign beat0_wdata = record_write ? intake_record_beat0 : {link_pointer, 55'd0};
    assign beat0_wmask = record_write ? '1 : {9'h1FF, 55'd0};

    rip_sram_1p_256x64 u_beat0 (
      .clk    (clk),
      .enable (beat0_enable),
      .write  (beat0_write),
      .addr   (beat0_address),
      .wdata  (beat0_wdata),
      .wmask  (beat0_wmask),
      .rdata  (beat0_rdata[half])
    );

    // Beat-1 word
    assign beat1_enable = record_write | record_read;
    assign beat1_address = record_write ? intake_record_address[7:0] : dispatch_record_address[7:0];

    rip_sram_1p_256x64 u_beat1 (
      .clk    (clk),
      .enable (beat1_enable),
      .write  (record_write),
      .addr   (beat1_address),
      .wdata  (intake_record_beat1),
      .wmask  ('1),
      .rdata  (beat1_rdata[half])
    );
  end

  // READ DATA SELECT
  logic read_half_issued;
  logic read_half;

  always_ff @(posedge clk) begin
    if (dispatch_record_read) begin
      read_half_issued <= dispatch_record_address[8];
    end
    read_half <= read_half_issued;
  end

  assign record_beat0 = beat0_rdata[read_half];
  assign record_beat1 = beat1_rdata[read_half];

  // BAND TABLE
  logic       table_enable;
  logic       table_intake;
  logic [7:0] table_address;

  assign table_intake = intake_table_read | intake_table_write;
  assign table_enable = table_intake | dispatch_table_read;
  assign table_address = table_intake ? intake_table_band : dispatch_table_band;

  rip_sram_1p_256x32 u_table (
    .clk    (clk),
    .enable (table_enable),
    .write  (intake_table_write),
    .addr   (table_address),
    .wdata  (intake_table_wdata),
    .wmask  (intake_table_wmask),
    .rdata  (table_rdata)
  );

  // BAND-VALID FLAGS
  // The clear is registered in eight copies, each for 32 flags, and takes the flags one cycle
  // later, so that no net from the intake reaches all 256 of them. The flags read as clear in
  // the cycle between, and a set in the clear's own cycle is wiped with the rest, so the flags
  // behave as if cleared at once.
  localparam int CLEAR_COPIES = 8;

  logic [255:0]            band_valid;
  logic [CLEAR_COPIES-1:0] clear_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= {CLEAR_COPIES{band_valid_clear}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= '0;
    end else begin
      for (int band = 0; band < 256; band++) begin
        band_valid[band] <= (band_valid[band] && !clear_pending[band / 32])
                            || (band_valid_set && intake_table_band == 8'(band));
      end
    end
  end

  assign intake_band_valid = band_valid[intake_table_band] && !clear_pending[0];
  assign dispatch_band_valid = band_valid[dispatch_table_band] && !clear_pending[0];

endmodule
