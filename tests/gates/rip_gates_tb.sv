// Four-state netlist testbench for unknown control outputs after each reset and power-up.
`timescale 1ns / 1ps

module rip_gates_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_BANDS = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_OVERFLOW_LINE = 12'h018;
  localparam logic [11:0] ADDRESS_DROPPED_BEATS = 12'h01c;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_RECORD_COUNT = 12'h024;

  localparam int STATE_OFF = 0;
  localparam int STATE_RUN = 4;

  localparam logic [31:0] CTRL_RUN = 32'h3;       // POWER and ENABLE
  localparam logic [31:0] CTRL_NEGATIVE = 32'h4;

  localparam real CLK_PERIOD = 6.451;
  localparam int RAIL_DELAY = 6;                  // reg_clk cycles from pwr_rail_on to pwr_rail_good
  localparam int FRAME_BAND_COUNT = 2;
  localparam int BEATS_PER_LINE = 64;

  // DESIGN PORTS
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [63:0]  obj_tdata;
  logic         obj_tvalid;
  logic         obj_tready;
  logic         obj_tlast;
  logic         obj_tuser;
  logic [127:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic         pix_tuser;
  logic [255:0] bus_in_data;
  logic         bus_in_valid;
  logic [255:0] bus_out_data;
  logic         bus_out_valid;
  logic [11:0]  reg_awaddr;
  logic         reg_awvalid;
  logic         reg_awready;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic         reg_wvalid;
  logic         reg_wready;
  logic [1:0]   reg_bresp;
  logic         reg_bvalid;
  logic         reg_bready;
  logic [11:0]  reg_araddr;
  logic         reg_arvalid;
  logic         reg_arready;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_rresp;
  logic         reg_rvalid;
  logic         reg_rready;
  logic         reg_irq;
  logic         pwr_rail_on;
  logic         pwr_rail_good;
  logic         scan_en;
  logic         test_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  epidote_rip dut (.*);

  // RUN STATE
  int    failures;
  bit    armed;                                   // resets have acted, so outputs are judged
  int    lanes;
  int    band_lines;
  int    frame_beats;
  int    beats_seen;                              // of the frame on the stream
  int    beats_checked;
  bit    negative;                                // the frame on the stream is negative
  string phase;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("GATES FAIL %s at %0.1f ns: %s", phase, $realtime, text);
    end
  endfunction

  // CLOCKS
  // reg_clk toggles at every rising clk edge, so both rise together.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // SWITCHED RAIL
  int rail_count;

  always @(posedge reg_clk) begin
    if (pwr_rail_on !== 1'b1) begin
      rail_count <= 0;
      pwr_rail_good <= 1'b0;
    end else if (rail_count < RAIL_DELAY) begin
      rail_count <= rail_count + 1;
    end else begin
      pwr_rail_good <= 1'b1;
    end
  end

  // CONTROL OUTPUTS
  localparam int CONTROL_COUNT = 12;
  localparam string CONTROL_NAMES[CONTROL_COUNT] = '{
    "obj_tready", "pix_tvalid", "pix_tlast", "pix_tuser", "bus_out_valid", "reg_awready",
    "reg_wready", "reg_bvalid", "reg_arready", "reg_rvalid", "reg_irq", "pwr_rail_on"
  };

  logic [CONTROL_COUNT-1:0] control;
  assign control = {pwr_rail_on, reg_irq, reg_rvalid, reg_arready, reg_bvalid, reg_wready,
                    reg_awready, bus_out_valid, pix_tuser, pix_tlast, pix_tvalid, obj_tready};

  always @(negedge clk) begin
    if (armed && $isunknown(control)) begin
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if ($isunknown(control[i])) begin
          fail($sformatf("%s is %b", CONTROL_NAMES[i], control[i]));
        end
      end
    end
  end

  // EXPECTED BITMAP
  // Rectangles in file order, with spans [start, finish) in pixels and no slope.
  typedef struct {
    bit dark;
    int first_line;
    int last_line;
    int start;
    int finish;
  } shape_t;

  shape_t shapes[$];

  function automatic bit lit(int line, int pixel);
    bit value = 1'b0;
    foreach (shapes[i]) begin
      if (line >= shapes[i].first_line && line <= shapes[i].last_line
          && pixel >= shapes[i].start && pixel < shapes[i].finish) begin
        value = shapes[i].dark;
      end
    end
    return value;
  endfunction

  function automatic logic [127:0] expected_beat(int line, int beat);
    logic [127:0] data;
    for (int i = 0; i < 128; i++) begin
      data[i] = lit(line, 128 * beat + i) ^ negative;
    end
    return data;
  endfunction

  // BITMAP STREAM
  always @(negedge clk) begin
    if (armed && pix_tvalid === 1'b1 && pix_tready) begin
      automatic int line = beats_seen / BEATS_PER_LINE;
      automatic int beat = beats_seen % BEATS_PER_LINE;
      if ($isunknown({pix_tdata, pix_tlast, pix_tuser})) begin
        fail($sformatf("line %0d beat %0d carries unknown bits", line, beat));
      end else begin
        if (pix_tuser !== (beats_seen == 0)) begin
          fail($sformatf("pix_tuser %b on line %0d beat %0d", pix_tuser, line, beat));
        end
        if (pix_tlast !== (beat == BEATS_PER_LINE - 1)) begin
          fail($sformatf("pix_tlast %b on line %0d beat %0d", pix_tlast, line, beat));
        end
        if (pix_tdata !== expected_beat(line, beat)) begin
          fail($sformatf("line %0d beat %0d: %h, expected %h", line, beat, pix_tdata,
                         expected_beat(line, beat)));
        end
      end
      beats_seen++;
      beats_checked++;
    end
  end

  // REGISTER PORT
  // Values change and are sampled at the falling clk edge just before a rising reg_clk edge.
  task automatic reg_phase();
    do begin
      @(negedge clk);
    end while (reg_clk !== 1'b0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    reg_phase();
    reg_awaddr = address;
    reg_wdata = data;
    reg_awvalid = 1'b1;
    reg_wvalid = 1'b1;
    while (reg_awready !== 1'b1 || reg_wready !== 1'b1) begin
      reg_phase();
    end
    reg_phase();
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    while (reg_bvalid !== 1'b1) begin
      reg_phase();
    end
    if (reg_bresp !== 2'b00) begin
      fail($sformatf("write of 0x%03h answered %b", address, reg_bresp));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    reg_phase();
    reg_araddr = address;
    reg_arvalid = 1'b1;
    while (reg_arready !== 1'b1) begin
      reg_phase();
    end
    reg_phase();
    reg_arvalid = 1'b0;
    while (reg_rvalid !== 1'b1) begin
      reg_phase();
    end
    data = reg_rdata;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads %h, expected %h", address, data, expected));
    end
  endtask

  // The status words that come from the switched domain, and the interrupt bits set from it, must be known.
  localparam logic [11:0] CORE_STATUS[6] = '{ADDRESS_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_OVERFLOW_LINE,
                                             ADDRESS_DROPPED_BEATS, ADDRESS_FRAME_COUNT, ADDRESS_RECORD_COUNT};

  task automatic check_core_status();
    logic [31:0] data;
    foreach (CORE_STATUS[i]) begin
      read_register(CORE_STATUS[i], data);
      if ($isunknown(data)) begin
        fail($sformatf("register 0x%03h reads %b", CORE_STATUS[i], data));
      end
    end
  endtask

  task automatic wait_state(int state);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[2:0] === 3'(state)) begin
        return;
      end
    end
    fail($sformatf("power state stays %b, not %0d", status[2:0], state));
  endtask

  task automatic power_up();
    write_register(ADDRESS_FRAME_BANDS, 32'(FRAME_BAND_COUNT - 1));
    write_register(ADDRESS_CTRL, CTRL_RUN);
    wait_state(STATE_RUN);
  endtask

  // OBJECT STREAM
  task automatic send_beat(input logic [63:0] data, input bit last, input bit user);
    obj_tdata = data;
    obj_tlast = last;
    obj_tuser = user;
    obj_tvalid = 1'b1;
    while (obj_tready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    obj_tvalid = 1'b0;
  endtask

  // The right edge is one step short of 8,192 pixels at most, to fit the 13.8 field.
  task automatic send_frame();
    foreach (shapes[i]) begin
      automatic logic [63:0] beat0 = '0;
      automatic logic [63:0] beat1 = '0;
      beat0[12:0] = 13'(shapes[i].first_line);
      beat0[25:13] = 13'(shapes[i].last_line);
      beat0[26] = shapes[i].dark;
      beat1[20:0] = 21'(256 * shapes[i].start);
      beat1[41:21] = shapes[i].finish >= 8192 ? 21'h1f_ffff : 21'(256 * shapes[i].finish);
      send_beat(beat0, 1'b0, i == 0);
      send_beat(beat1, i == shapes.size() - 1, 1'b0);
    end
  endtask

  task automatic wait_frame();
    for (int i = 0; i < 40 * frame_beats && beats_seen < frame_beats; i++) begin
      @(negedge clk);
    end
    if (beats_seen != frame_beats) begin
      fail($sformatf("%0d of %0d bitmap beats arrived", beats_seen, frame_beats));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    obj_tdata = '0;
    obj_tvalid = 1'b0;
    obj_tlast = 1'b0;
    obj_tuser = 1'b0;
    pix_tready = 1'b1;
    bus_in_data = '0;
    bus_in_valid = 1'b0;
    reg_awaddr = '0;
    reg_awvalid = 1'b0;
    reg_wdata = '0;
    reg_wstrb = 4'hf;
    reg_wvalid = 1'b0;
    reg_bready = 1'b1;
    reg_araddr = '0;
    reg_arvalid = 1'b0;
    reg_rready = 1'b1;

    // BOTH RESETS
    // Both resets act from the second rising reg_clk edge after their fall, and
    // every control output must be known from there on.
    phase = "reset";
    repeat (2) @(posedge reg_clk);
    @(negedge clk);
    armed = 1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // The frame is sized from the lane count, so only an ID without one stops the run.
    read_register(ADDRESS_ID, id);
    if (id[7:0] !== 8'd4 && id[7:0] !== 8'd8) begin
      $fatal(1, "GATES FAIL ID reads %h", id);
    end
    if (id[31:8] !== 24'h5249_03) begin
      fail($sformatf("ID reads %h, expected version 3", id));
    end
    expect_register(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0);

    // Every interrupt bit drives reg_irq, which is checked for unknowns with the other control outputs.
    write_register(ADDRESS_IRQ_ENABLE, 32'h3f);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h3f);
    lanes = int'(id[7:0]);
    band_lines = 4 * lanes;
    frame_beats = FRAME_BAND_COUNT * band_lines * BEATS_PER_LINE;
    $display("GATES LANES %0d", lanes);

    // FIRST POWER-UP
    // Band 0 gets no record, so its band table entry is never written and the
    // stream must hide what the SRAM holds there after power-up.
    phase = "first power-up";
    power_up();
    check_core_status();

    shapes.push_back('{1'b1, band_lines + 1, band_lines + 3, 100, 300});
    shapes.push_back('{1'b0, band_lines + 2, band_lines + 2, 150, 160});
    shapes.push_back('{1'b1, band_lines + 5, band_lines + 5, 0, 1});
    shapes.push_back('{1'b1, 2 * band_lines - 2, 2 * band_lines + 5, 8000, 8192});

    phase = "frame";
    send_frame();
    wait_frame();
    expect_register(ADDRESS_FRAME_COUNT, 32'd1);
    expect_register(ADDRESS_DROPPED_BEATS, 32'd0);
    check_core_status();

    // CORE RESET ALONE
    // NEGATIVE, set before the reset, must hold through it and act on the next frame, whose band 0
    // is blank and must come out as ones.
    write_register(ADDRESS_CTRL, CTRL_NEGATIVE | CTRL_RUN);
    expect_register(ADDRESS_CTRL, CTRL_NEGATIVE | CTRL_RUN);
    phase = "rst_n alone";
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    check_core_status();
    expect_register(ADDRESS_CTRL, CTRL_NEGATIVE | CTRL_RUN);

    phase = "negative frame";
    beats_seen = 0;
    negative = 1'b1;
    send_frame();
    wait_frame();
    expect_register(ADDRESS_FRAME_COUNT, 32'd1);
    check_core_status();

    // REGISTER RESET ALONE
    phase = "reg_rst_n alone";
    reg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    reg_rst_n = 1'b1;
    wait_state(STATE_OFF);
    expect_register(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0);
    write_register(ADDRESS_IRQ_ENABLE, 32'h3f);
    repeat (4 * RAIL_DELAY) @(negedge clk);

    // SECOND POWER-UP
    phase = "second power-up";
    power_up();
    check_core_status();
    repeat (16) @(negedge clk);

    if (failures == 0) begin
      $display("GATES PASS after %0d bitmap beats, at %0.1f ns", beats_checked, $realtime);
    end else begin
      $display("GATES FAIL %0d failures", failures);
    end
    $finish;
  end

  // TIME LIMIT
  initial begin
    #2ms;
    $fatal(1, "GATES FAIL time limit in phase %s", phase);
  end

endmodule
