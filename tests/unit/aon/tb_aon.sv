`timescale 1ns/1ps

module tb_aon;

  localparam int LANES = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FRAME_BANDS = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_OVERFLOW_LINE = 12'h018;
  localparam logic [11:0] ADDR_DROPPED_BEATS = 12'h01C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h020;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h024;

  localparam logic [31:0] ID_VALUE = {16'h5249, 8'h03, 8'(LANES)};
  localparam logic [31:0] NEGATIVE = 32'h4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int IRQ_RECORD_OVERFLOW = 1;
  localparam int IRQ_SPAN_OVERFLOW = 2;
  localparam int IRQ_FRAME_ABORT = 3;

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] RAIL_UP = 3'd1;
  localparam logic [2:0] RESET = 3'd2;
  localparam logic [2:0] UNCLAMP = 3'd3;
  localparam logic [2:0] RUN = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] DOWN = 3'd6;

  // CLOCKS
  // reg_clk toggles on every rising edge of clk, so the rising edges align.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #5;
      clk = 1'b0;
    end
  end

  // DUT SIGNALS
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  logic [11:0]  reg_awaddr = '0;
  logic         reg_awvalid = 1'b0;
  logic         reg_awready;
  logic [31:0]  reg_wdata = '0;
  logic [3:0]   reg_wstrb = '0;
  logic         reg_wvalid = 1'b0;
  logic         reg_wready;
  logic [1:0]   reg_bresp;
  logic         reg_bvalid;
  logic         reg_bready = 1'b1;
  logic [11:0]  reg_araddr = '0;
  logic         reg_arvalid = 1'b0;
  logic         reg_arready;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_rresp;
  logic         reg_rvalid;
  logic         reg_rready = 1'b1;
  logic         reg_irq;

  logic         pwr_rail_on;
  logic         pwr_rail_good = 1'b1;                // left high from an earlier power-on

  logic [255:0] bus_in_data = '0;
  logic         bus_in_valid = 1'b0;
  logic [255:0] bus_out_data;
  logic         bus_out_valid;

  logic         obj_tready;
  logic [127:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tlast;
  logic         pix_tuser;

  logic         core_clk;
  logic         core_rst_n;
  logic         core_enable;
  logic [7:0]   core_frame_bands_m1;
  logic         core_negative;
  logic         core_drain_req;

  // CORE STAND-IN
  logic         core_obj_tready = 1'b1;
  logic [127:0] core_pix_tdata = {4{32'hA5C3_0F96}};
  logic         core_pix_tvalid = 1'b1;
  logic         core_pix_tlast = 1'b1;
  logic         core_pix_tuser = 1'b1;
  logic         core_idle = 1'b0;
  logic         core_rendering = 1'b1;
  logic         core_record_overflow_event = 1'b0;
  logic         core_span_overflow = 1'b0;
  logic         core_span_overflow_event = 1'b0;
  logic         core_frame_abort_event = 1'b0;
  logic [12:0]  core_overflow_line = 13'h0123;
  logic [15:0]  core_dropped_beats = 16'h0042;
  logic [15:0]  core_frame_count = 16'h0000;
  logic [9:0]   core_record_count = 10'h155;
  logic         core_band_wait = 1'b0;
  logic [17:0]  scan_out;

  rip_aon #(
    .LANES (LANES)
  ) u_dut (
    .*
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic reg_cycle();
    @(posedge reg_clk);
    #2;
  endtask

  task automatic clk_cycle();
    @(posedge clk);
    #2;
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) reg_cycle();
  endtask

  function automatic logic [2:0] state();
    return u_dut.u_power_seq.state;
  endfunction

  // REGISTER ACCESS
  // Tasks start 2 ns after a reg_clk edge, so ready values seen here hold at the next edge.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    reg_awaddr = addr;
    reg_wdata = data;
    reg_wstrb = strb;
    reg_awvalid = 1'b1;
    reg_wvalid = 1'b1;
    while (!(reg_awready && reg_wready)) begin
      reg_cycle();
    end
    reg_cycle();
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    check(reg_bvalid, "write response in the cycle after acceptance");
    resp = reg_bresp;
    reg_cycle();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    reg_araddr = addr;
    reg_arvalid = 1'b1;
    while (!reg_arready) begin
      reg_cycle();
    end
    reg_cycle();
    reg_arvalid = 1'b0;
    check(reg_rvalid, "read response in the cycle after acceptance");
    data = reg_rdata;
    resp = reg_rresp;
    reg_cycle();
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected_resp);
    logic [1:0] resp;
    reg_write(addr, data, strb, resp);
    check(resp == expected_resp, $sformatf("write 0x%03h response %0b, expected %0b", addr, resp, expected_resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    reg_read(addr, data, resp);
    check(data == expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, data, expected));
    check(resp == expected_resp, $sformatf("read 0x%03h response %0b, expected %0b", addr, resp, expected_resp));
  endtask

  task automatic wait_state(input logic [2:0] target, input int limit);
    int waited = 0;
    while (state() != target && waited < limit) begin
      reg_cycle();
      waited++;
    end
    check(state() == target, $sformatf("state %0d not reached within %0d cycles", target, limit));
  endtask

  task automatic expect_state_for(input logic [2:0] expected, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      check(state() == expected, $sformatf("cycle %0d of state %0d shows state %0d", i, expected, state()));
      reg_cycle();
    end
    check(state() != expected, $sformatf("state %0d lasts longer than %0d cycles", expected, cycles));
  endtask

  // SPLIT WRITE CHANNELS
  task automatic expect_readies(input logic aw, input logic w, input string where);
    check(reg_awready === aw && reg_wready === w,
          $sformatf("%s: awready %b wready %b, expected %b %b", where, reg_awready, reg_wready, aw, w));
  endtask

  // Every combination of the three valids is tried inside the cycle, and no ready may follow it.
  task automatic check_readies_steady(input string where);
    logic       awready;
    logic       wready;
    logic       arready;
    logic [2:0] valids;

    awready = reg_awready;
    wready = reg_wready;
    arready = reg_arready;
    valids = {reg_awvalid, reg_wvalid, reg_arvalid};
    for (int combination = 0; combination < 8; combination++) begin
      {reg_awvalid, reg_wvalid, reg_arvalid} = 3'(combination);
      #0.1;
      check(reg_awready === awready && reg_wready === wready && reg_arready === arready,
            $sformatf("%s: readies %b%b%b follow the valids %03b", where, reg_awready, reg_wready, reg_arready,
                      combination));
    end
    {reg_awvalid, reg_wvalid, reg_arvalid} = valids;
    #0.1;
  endtask

  // The first channel is offered alone and taken, a further transfer is then offered on it and must
  // wait, and the other channel follows after the gap. The further transfer is withdrawn at the end.
  task automatic split_write(input bit data_first, input int gap, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, input logic [1:0] expected_resp);
    string name;
    string channel;

    channel = data_first ? "W" : "AW";
    name = $sformatf("%s first, gap %0d, 0x%03h", channel, gap, addr);
    if (data_first) begin
      reg_wdata = data;
      reg_wstrb = strb;
      reg_wvalid = 1'b1;
    end else begin
      reg_awaddr = addr;
      reg_awvalid = 1'b1;
    end
    expect_readies(1'b1, 1'b1, {name, ", idle port"});
    check_readies_steady({name, ", idle port"});
    reg_cycle();
    if (data_first) begin
      reg_wdata = ~data;
      reg_wstrb = ~strb;
    end else begin
      reg_awaddr = ADDR_CTRL;
    end
    for (int i = 0; i <= gap; i++) begin
      expect_readies(data_first, !data_first, $sformatf("%s, cycle %0d with one channel held", name, i));
      check(!reg_bvalid, $sformatf("%s: no response before the other channel", name));
      check_readies_steady($sformatf("%s, cycle %0d with one channel held", name, i));
      if (i < gap) begin
        reg_cycle();
      end
    end
    if (data_first) begin
      reg_awaddr = addr;
      reg_awvalid = 1'b1;
    end else begin
      reg_wdata = data;
      reg_wstrb = strb;
      reg_wvalid = 1'b1;
    end
    reg_cycle();
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    check(reg_bvalid && reg_bresp === expected_resp,
          $sformatf("%s: response %b %b, expected 1 %b", name, reg_bvalid, reg_bresp, expected_resp));
    expect_readies(1'b0, 1'b0, {name, ", response waiting"});
    check_readies_steady({name, ", response waiting"});
    reg_cycle();
    check(!reg_bvalid, $sformatf("%s: response taken", name));
    expect_readies(1'b1, 1'b1, {name, ", after the response"});
  endtask

  // EVENTS
  // The core drives each event as a pulse of two clk cycles. The pulse starts at a clk edge that is a
  // reg_clk edge, or at the one between (odd), and either way the next reg_clk edge is the only one
  // that samples it. Called just after a reg_clk edge, the task returns before the edge after that.
  int sets [6];

  always @(posedge reg_clk) begin
    for (int i = 0; i < 6; i++) begin
      sets[i] += int'(u_dut.u_regs.irq_set[i] === 1'b1);
    end
  end

  function automatic void drive_event(input int index, input logic value);
    case (index)
      IRQ_RECORD_OVERFLOW: core_record_overflow_event = value;
      IRQ_SPAN_OVERFLOW: core_span_overflow_event = value;
      IRQ_FRAME_ABORT: core_frame_abort_event = value;
      default: $fatal(1, "no event for bit %0d", index);
    endcase
  endfunction

  task automatic pulse_event(input int index, input bit odd);
    if (odd) begin
      clk_cycle();
    end
    drive_event(index, 1'b1);
    clk_cycle();
    clk_cycle();
    drive_event(index, 1'b0);
  endtask

  task automatic pulse_all_events(input bit odd);
    if (odd) begin
      clk_cycle();
    end
    for (int index = IRQ_RECORD_OVERFLOW; index <= IRQ_FRAME_ABORT; index++) begin
      drive_event(index, 1'b1);
    end
    clk_cycle();
    clk_cycle();
    for (int index = IRQ_RECORD_OVERFLOW; index <= IRQ_FRAME_ABORT; index++) begin
      drive_event(index, 1'b0);
    end
  endtask

  task automatic start_clear(input int index);
    reg_awaddr = ADDR_IRQ_STATUS;
    reg_wdata = 32'(1) << index;
    reg_wstrb = 4'hF;
    reg_awvalid = 1'b1;
    reg_wvalid = 1'b1;
  endtask

  task automatic end_clear(input string name);
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    check(reg_bvalid, $sformatf("%s: clear accepted", name));
  endtask

  task automatic event_cases(input int index, input bit odd);
    string name;
    string phase;
    int    sets_before;

    phase = odd ? "odd" : "even";
    name = $sformatf("bit %0d, %s phase", index, phase);

    // one set per pulse, and a clear at the next edge clears it
    sets_before = sets[index];
    pulse_event(index, odd);
    check(u_dut.u_regs.irq_status == 6'(1 << index), $sformatf("%s: set by the pulse alone", name));
    write_expect(ADDR_IRQ_STATUS, 32'(1) << index, 4'hF, OKAY);
    check(u_dut.u_regs.irq_status == 6'd0, $sformatf("%s: cleared at the edge after the set", name));
    check(sets[index] - sets_before == 1, $sformatf("%s: %0d sets for one pulse", name, sets[index] - sets_before));

    // a second event after the clear
    pulse_event(index, odd);
    reg_cycle();
    read_expect(ADDR_IRQ_STATUS, 32'(1) << index, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'(1) << index, 4'hF, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // set and clear at one edge
    start_clear(index);
    pulse_event(index, odd);
    end_clear(name);
    reg_cycle();
    check(u_dut.u_regs.irq_status == 6'(1 << index), $sformatf("%s: a set wins over a clear at its edge", name));
    write_expect(ADDR_IRQ_STATUS, 32'(1) << index, 4'hF, OKAY);

    // Two events two clk cycles apart keep the line high across two reg_clk edges. The second must
    // set the bit again although a clear is taken at its edge.
    sets_before = sets[index];
    if (odd) begin
      clk_cycle();
    end
    drive_event(index, 1'b1);
    clk_cycle();
    clk_cycle();
    check(u_dut.u_regs.irq_status == 6'(1 << index), $sformatf("%s: first of two events set", name));
    start_clear(index);
    clk_cycle();
    clk_cycle();
    drive_event(index, 1'b0);
    end_clear(name);
    check(u_dut.u_regs.irq_status == 6'(1 << index),
          $sformatf("%s: an event at the edge of a clear after an earlier event leaves the bit set", name));
    reg_cycle();
    check(sets[index] - sets_before == 2, $sformatf("%s: %0d sets for two events", name, sets[index] - sets_before));
    write_expect(ADDR_IRQ_STATUS, 32'(1) << index, 4'hF, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Powers up from OFF with the rail already seen low and POWER about to be written.
  task automatic power_up();
    write_expect(ADDR_CTRL, 32'h3, 4'hF, OKAY);
    wait_state(RAIL_UP, 4);
    check(pwr_rail_on, "rail requested in RAIL_UP");
    check(!pix_tvalid && !obj_tready, "clamps closed in RAIL_UP");
    reg_cycles(3);
    check(state() == RAIL_UP, "RAIL_UP waits for good");
    pwr_rail_good = 1'b1;
    reg_cycle();
    check(state() == RESET, "good leads to RESET");
    check(!pix_tvalid, "clamps closed in RESET");
    check(!core_rst_n, "core reset asserted in RESET");
    expect_state_for(RESET, 8);
    check(state() == UNCLAMP, "UNCLAMP follows RESET");
    check(pix_tvalid && obj_tready, "clamps open in UNCLAMP");
    check(!core_rst_n, "core reset still asserted in UNCLAMP");
    expect_state_for(UNCLAMP, 1);
    check(state() == RUN, "RUN follows UNCLAMP");
    check(!core_rst_n, "core reset released only after two clk edges");
    clk_cycle();
    check(!core_rst_n, "core reset released only after two clk edges");
    clk_cycle();
    check(core_rst_n, "core reset released at the second clk edge");
  endtask

  // NEIGHBOR BUS MONITOR
  logic [255:0] bus_data_history [2];
  logic         bus_valid_history [2];
  int           bus_cycles = 0;
  bit           bus_valid_checked = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (bus_cycles >= 2) begin
        check(bus_out_data == bus_data_history[1], "bus data delayed by two cycles");
        if (bus_valid_checked) begin
          check(bus_out_valid == bus_valid_history[1], "bus valid delayed by two cycles");
        end
      end
      bus_data_history[1] = bus_data_history[0];
      bus_valid_history[1] = bus_valid_history[0];
      bus_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      bus_in_valid = $urandom_range(0, 1) == 1;
      bus_data_history[0] = bus_in_data;
      bus_valid_history[0] = bus_in_valid;
      bus_cycles++;
    end
  end

  // CORE CLOCK
  int core_clk_edges = 0;

  always @(posedge core_clk) begin
    core_clk_edges++;
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    int          edges_before;

    // RESET BOTH DOMAINS
    reg_cycles(6);
    check(!reg_awready && !reg_wready && !reg_arready, "register port closed in reset");
    check(!reg_bvalid && !reg_rvalid, "no response in reset");
    check(!bus_out_valid, "bus valid cleared in reset");
    check(!pwr_rail_on && !pix_tvalid && !obj_tready, "rail off and clamps closed in reset");
    check(!reg_irq, "no interrupt in reset");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycles(3);
    bus_valid_checked = 1'b1;

    // RESET VALUES
    $display("reset values");
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'hFF, OKAY);
    read_expect(ADDR_STATUS, 32'h40, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    read_expect(ADDR_OVERFLOW_LINE, 32'h0, OKAY);
    read_expect(ADDR_DROPPED_BEATS, 32'h0, OKAY);
    read_expect(ADDR_FRAME_COUNT, 32'h0, OKAY);
    read_expect(ADDR_RECORD_COUNT, 32'h0, OKAY);
    read_expect(ADDR_ID | 12'h3, ID_VALUE, OKAY);
    check(!core_negative, "NEGATIVE clear after reset");

    // UNMAPPED AND READ-ONLY
    $display("slave errors");
    read_expect(12'h028, 32'h0, SLVERR);
    read_expect(12'h100, 32'h0, SLVERR);
    read_expect(12'hFFC, 32'h0, SLVERR);
    write_expect(12'h028, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(ADDR_ID, 32'h0, 4'hF, SLVERR);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_STATUS, 32'h40, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);

    // READ AND WRITE
    $display("writes and strobes");
    write_expect(ADDR_FRAME_BANDS, 32'hFFFF_FF12, 4'hF, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h12, OKAY);
    check(core_frame_bands_m1 == 8'h12, "FRAME_BANDS reaches the core");
    write_expect(ADDR_FRAME_BANDS, 32'h0000_0077, 4'b1110, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h12, OKAY);
    write_expect(ADDR_FRAME_BANDS, 32'h0000_0077, 4'b0000, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h12, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h3F, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_CTRL | 12'h2, 32'h2, 4'hF, OKAY);
    read_expect(ADDR_CTRL, 32'h2, OKAY);
    check(core_enable, "ENABLE reaches the core");
    write_expect(ADDR_CTRL, NEGATIVE, 4'hF, OKAY);
    read_expect(ADDR_CTRL, NEGATIVE, OKAY);
    check(core_negative && !core_enable, "NEGATIVE reaches the core alone");
    check(state() == OFF && !pwr_rail_on, "NEGATIVE alone leaves the power off");
    write_expect(ADDR_CTRL, 32'h0, 4'b1110, OKAY);
    read_expect(ADDR_CTRL, NEGATIVE, OKAY);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
    read_expect(ADDR_CTRL, NEGATIVE | 32'h2, OKAY);
    write_expect(ADDR_CTRL, 32'h0, 4'hF, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    check(!core_negative, "NEGATIVE cleared by a write");

    // SAME-CYCLE WRITE AND READ
    $display("same-cycle write and read");
    reg_awaddr = ADDR_FRAME_BANDS;
    reg_wdata = 32'h34;
    reg_wstrb = 4'hF;
    reg_awvalid = 1'b1;
    reg_wvalid = 1'b1;
    reg_araddr = ADDR_FRAME_BANDS;
    reg_arvalid = 1'b1;
    check(reg_awready && reg_arready, "both channels ready");
    reg_cycle();
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    reg_arvalid = 1'b0;
    check(reg_rvalid && reg_rdata == 32'h12, "read in the write's cycle returns the old value");
    check(reg_bvalid && reg_bresp == OKAY, "write in the read's cycle answered");
    reg_cycle();
    read_expect(ADDR_FRAME_BANDS, 32'h34, OKAY);

    // RESPONSE BACK-PRESSURE
    $display("back-pressure");
    reg_bready = 1'b0;
    reg_rready = 1'b0;
    reg_awaddr = ADDR_IRQ_ENABLE;
    reg_wdata = 32'h1;
    reg_awvalid = 1'b1;
    reg_wvalid = 1'b1;
    reg_araddr = ADDR_IRQ_ENABLE;
    reg_arvalid = 1'b1;
    reg_cycle();
    reg_wdata = 32'h3;
    reg_cycles(3);
    check(reg_bvalid && reg_rvalid, "responses wait for their ready");
    check(!reg_awready && !reg_wready && !reg_arready, "no new transfer while a response waits");
    check(reg_rdata == 32'h0, "held read data unchanged");
    reg_bready = 1'b1;
    reg_rready = 1'b1;
    reg_cycle();
    check(!reg_bvalid && !reg_rvalid, "responses taken");
    reg_cycle();
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    reg_arvalid = 1'b0;
    reg_cycle();
    read_expect(ADDR_IRQ_ENABLE, 32'h3, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'hF, OKAY);

    // SPLIT WRITE CHANNELS
    $display("split write channels");
    split_write(1'b1, 0, ADDR_FRAME_BANDS, 32'h0000_0051, 4'hF, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h51, OKAY);
    split_write(1'b0, 0, ADDR_FRAME_BANDS, 32'h0000_0052, 4'hF, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h52, OKAY);
    split_write(1'b1, 3, ADDR_FRAME_BANDS, 32'h0000_0053, 4'hF, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h53, OKAY);
    split_write(1'b0, 5, ADDR_FRAME_BANDS, 32'h0000_0054, 4'hF, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h54, OKAY);
    split_write(1'b1, 2, ADDR_FRAME_BANDS, 32'h0000_0099, 4'b1110, OKAY);
    split_write(1'b0, 1, ADDR_FRAME_BANDS, 32'h0000_0099, 4'b0000, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h54, OKAY);
    split_write(1'b1, 1, 12'h028, 32'hFFFF_FFFF, 4'hF, SLVERR);
    split_write(1'b0, 2, ADDR_ID, 32'h0, 4'hF, SLVERR);
    split_write(1'b1, 0, ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    split_write(1'b0, 0, 12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_expect(ADDR_FRAME_BANDS, 32'h54, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);

    // A master may offer its next data as soon as the last is taken. The next data waits while the
    // data before it is held, and is taken alone once that write is answered.
    reg_wdata = 32'h61;
    reg_wstrb = 4'hF;
    reg_wvalid = 1'b1;
    reg_cycle();
    reg_wdata = 32'h2A;
    expect_readies(1'b1, 1'b0, "next data offered behind held data");
    reg_cycle();
    expect_readies(1'b1, 1'b0, "next data offered behind held data");
    reg_awaddr = ADDR_FRAME_BANDS;
    reg_awvalid = 1'b1;
    reg_cycle();
    reg_awvalid = 1'b0;
    check(reg_bvalid && reg_bresp == OKAY, "first write of a pipelined pair answered");
    expect_readies(1'b0, 1'b0, "first write of a pipelined pair answered");
    reg_cycle();
    expect_readies(1'b1, 1'b1, "port free with the next data offered");
    reg_cycle();
    reg_wvalid = 1'b0;
    expect_readies(1'b1, 1'b0, "next data taken alone");
    check(!reg_bvalid, "next data waits for its address");
    reg_cycles(2);
    reg_awaddr = ADDR_IRQ_ENABLE;
    reg_awvalid = 1'b1;
    reg_cycle();
    reg_awvalid = 1'b0;
    check(reg_bvalid && reg_bresp == OKAY, "second write of a pipelined pair answered");
    reg_cycle();
    read_expect(ADDR_FRAME_BANDS, 32'h61, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h2A, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_FRAME_BANDS, 32'h34, 4'hF, OKAY);

    // STALE GOOD AFTER RESET
    $display("stale good after reset");
    write_expect(ADDR_CTRL, 32'h3, 4'hF, OKAY);
    reg_cycles(20);
    check(state() == OFF && !pwr_rail_on, "a good still high after reset holds OFF");
    pwr_rail_good = 1'b0;
    wait_state(RAIL_UP, 4);
    write_expect(ADDR_CTRL, 32'h0, 4'hF, OKAY);
    check(state() == OFF, "RAIL_UP returns to OFF when POWER falls");

    // POWER-UP
    $display("power-up");
    core_frame_count = 16'h0007;
    reg_cycles(2);
    read_expect(ADDR_FRAME_COUNT, 32'h0, OKAY);
    read_expect(ADDR_DROPPED_BEATS, 32'h0, OKAY);
    edges_before = core_clk_edges;
    reg_cycles(4);
    check(core_clk_edges == edges_before, "core clock stopped in OFF");
    power_up();
    check(core_clk_edges > edges_before, "core clock runs after RAIL_UP");
    check(core_enable && !core_drain_req, "core enabled and not drained");
    read_expect(ADDR_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 1'b0, RUN}, OKAY);
    read_expect(ADDR_FRAME_COUNT, 32'h7, OKAY);
    read_expect(ADDR_DROPPED_BEATS, 32'h42, OKAY);
    read_expect(ADDR_RECORD_COUNT, 32'h155, OKAY);
    read_expect(ADDR_OVERFLOW_LINE, 32'h0000_0123, OKAY);
    check(pix_tdata == core_pix_tdata && pix_tlast && pix_tuser, "bitmap stream passes the open clamps");
    check(!reg_irq, "no interrupt yet");

    // INTERRUPTS
    $display("interrupts");
    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h1, 4'hF, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h3F, 4'hF, OKAY);
    pulse_event(IRQ_RECORD_OVERFLOW, 1'b0);
    check(u_dut.u_regs.irq_status == 6'b000010, "RECORD_OVERFLOW set by its event");
    check(!reg_irq, "interrupt one cycle after the status bit");
    reg_cycle();
    check(reg_irq, "interrupt raised");
    write_expect(ADDR_IRQ_STATUS, 32'h2, 4'hF, OKAY);
    reg_cycle();
    check(!reg_irq, "interrupt lowered after the clear");
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    reg_cycles(3);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // The span overflow level feeds OVERFLOW_LINE alone, and its event the interrupt bit alone.
    core_span_overflow = 1'b1;
    reg_cycles(3);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_OVERFLOW_LINE, 32'h8000_0123, OKAY);
    core_span_overflow = 1'b0;
    pulse_event(IRQ_SPAN_OVERFLOW, 1'b1);
    reg_cycle();
    read_expect(ADDR_IRQ_STATUS, 32'h4, OKAY);
    read_expect(ADDR_OVERFLOW_LINE, 32'h0000_0123, OKAY);
    pulse_all_events(1'b0);
    reg_cycle();
    read_expect(ADDR_IRQ_STATUS, 32'hE, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h4, 4'b0010, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'hE, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // Each event at both phases of clk against reg_clk
    $display("events");
    for (int index = IRQ_RECORD_OVERFLOW; index <= IRQ_FRAME_ABORT; index++) begin
      event_cases(index, 1'b0);
      event_cases(index, 1'b1);
    end

    // A clear whose data comes first is held, and takes effect when its address is taken. An event in
    // the wait sets the bit, and one at the address's edge wins.
    reg_wdata = 32'h8;
    reg_wstrb = 4'hF;
    reg_wvalid = 1'b1;
    reg_cycle();
    reg_wvalid = 1'b0;
    pulse_event(IRQ_FRAME_ABORT, 1'b0);
    check(u_dut.u_regs.irq_status == 6'b001000, "FRAME_ABORT set while its clear waits for the address");
    reg_awaddr = ADDR_IRQ_STATUS;
    reg_awvalid = 1'b1;
    reg_cycle();
    reg_awvalid = 1'b0;
    check(reg_bvalid && u_dut.u_regs.irq_status == 6'd0, "held clear takes effect with its address");
    reg_cycle();
    reg_wvalid = 1'b1;
    reg_cycle();
    reg_wvalid = 1'b0;
    reg_awvalid = 1'b1;
    pulse_event(IRQ_FRAME_ABORT, 1'b1);
    reg_awvalid = 1'b0;
    check(reg_bvalid, "held clear accepted with its address");
    reg_cycle();
    check(u_dut.u_regs.irq_status == 6'b001000, "an event at the edge of a held clear wins");
    write_expect(ADDR_IRQ_STATUS, 32'h8, 4'hF, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // FRAME_DONE on a change to a non-zero count
    core_frame_count = 16'h0008;
    reg_cycle();
    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h1, 4'hF, OKAY);
    core_frame_count = 16'h0000;
    reg_cycles(2);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    core_frame_count = 16'h0001;
    reg_cycles(2);
    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h3F, 4'hF, OKAY);
    reg_cycle();
    check(!reg_irq, "interrupt cleared");

    // BAND_LATE
    // The wait is taken as a level at every reg_clk edge, so one edge is enough, and a set in the
    // clear's cycle wins.
    $display("band late");
    core_band_wait = 1'b1;
    reg_cycle();
    core_band_wait = 1'b0;
    check(u_dut.u_regs.irq_status == 6'b100000, "BAND_LATE set by a wait seen at one edge");
    check(!reg_irq, "interrupt one cycle after BAND_LATE");
    reg_cycle();
    check(reg_irq, "BAND_LATE interrupt raised");
    read_expect(ADDR_IRQ_STATUS, 32'h20, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h20, 4'hF, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    check(!reg_irq, "BAND_LATE interrupt cleared");
    reg_cycles(2);
    reg_awaddr = ADDR_IRQ_STATUS;
    reg_wdata = 32'h20;
    reg_wstrb = 4'hF;
    reg_awvalid = 1'b1;
    reg_wvalid = 1'b1;
    core_band_wait = 1'b1;
    reg_cycle();
    core_band_wait = 1'b0;
    reg_awvalid = 1'b0;
    reg_wvalid = 1'b0;
    check(reg_bvalid, "clear accepted");
    reg_cycle();
    read_expect(ADDR_IRQ_STATUS, 32'h20, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h1F, 4'hF, OKAY);
    reg_cycles(2);
    check(!reg_irq, "BAND_LATE interrupt off with its enable clear");
    write_expect(ADDR_IRQ_ENABLE, 32'h3F, 4'hF, OKAY);

    // RESET OF CLK ALONE
    // The fall is placed just after a clk edge that is not a reg_clk edge.
    write_expect(ADDR_CTRL, NEGATIVE | 32'h3, 4'hF, OKAY);
    $display("rst_n alone");
    bus_valid_checked = 1'b0;
    @(negedge reg_clk);
    #2;
    bus_in_valid = 1'b1;
    rst_n = 1'b0;
    clk_cycle();
    bus_in_valid = 1'b1;
    check(core_rst_n, "core reset not yet taken at the first edge");
    clk_cycle();
    bus_in_valid = 1'b1;
    check(!core_rst_n, "core reset taken at the second edge");
    check(!bus_out_valid, "bus valid cleared at the second edge");
    for (int i = 0; i < 6; i++) begin
      clk_cycle();
      bus_in_valid = 1'b1;
      check(!bus_out_valid && !core_rst_n, "clk domain held in reset");
    end
    check(state() == RUN, "power state kept through rst_n");
    read_expect(ADDR_IRQ_STATUS, 32'h20, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h20, 4'hF, OKAY);
    core_band_wait = 1'b1;
    reg_cycles(2);
    check(u_dut.u_regs.irq_status[5] == 1'b0, "BAND_LATE masked while the core is held in reset");
    core_band_wait = 1'b0;
    pulse_all_events(1'b0);
    pulse_all_events(1'b1);
    reg_cycle();
    check(u_dut.u_regs.irq_status[3:1] == 3'd0, "events masked while the core is held in reset");
    read_expect(ADDR_FRAME_COUNT, 32'h0, OKAY);
    read_expect(ADDR_STATUS, {25'd0, 1'b1, 1'b0, 1'b0, 1'b0, RUN}, OKAY);
    read_expect(ADDR_FRAME_BANDS, 32'h34, OKAY);
    read_expect(ADDR_CTRL, NEGATIVE | 32'h3, OKAY);
    check(core_negative, "NEGATIVE kept through rst_n");
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    bus_in_valid = 1'b1;
    clk_cycle();
    bus_in_valid = 1'b1;
    check(!core_rst_n && !bus_out_valid, "still in reset after the first edge");
    clk_cycle();
    bus_in_valid = 1'b1;
    check(core_rst_n, "core reset released at the second edge");
    check(!bus_out_valid, "bus valid low in the first cycle after release");
    clk_cycle();
    bus_in_valid = 1'b1;
    check(!bus_out_valid, "bus valid low in the second cycle after release");
    clk_cycle();
    check(bus_out_valid, "bus valid taken in the first cycle after release");
    clk_cycle();
    clk_cycle();
    bus_valid_checked = 1'b1;
    read_expect(ADDR_FRAME_COUNT, 32'h1, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h1, 4'hF, OKAY);
    core_frame_count = 16'h0000;

    core_band_wait = 1'b1;
    reg_cycle();
    core_band_wait = 1'b0;
    check(u_dut.u_regs.irq_status[5] && u_dut.u_regs.irq_enable[5], "BAND_LATE and its enable set before reg_rst_n");

    // RESET OF REG_CLK ALONE
    $display("reg_rst_n alone");
    reg_araddr = ADDR_FRAME_BANDS;
    reg_arvalid = 1'b1;
    reg_rst_n = 1'b0;
    check(reg_arready, "read still accepted before the reset takes effect");
    reg_cycle();
    reg_arvalid = 1'b0;
    check(reg_rvalid, "read answered before the reset takes effect");
    reg_cycle();
    check(!reg_rvalid && !reg_arready, "register port closed at the second edge");
    check(state() == OFF && !pix_tvalid && !obj_tready, "reg reset closes the clamps at once");
    check(!core_drain_req, "no drain request in OFF");
    reg_cycle();
    check(!pwr_rail_on, "rail dropped after reg reset");
    reg_cycle();
    reg_araddr = ADDR_FRAME_BANDS;
    reg_arvalid = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycle();
    check(!reg_arready && !reg_rvalid, "port closed at the first edge after release");
    reg_cycle();
    check(reg_arready, "port open in the first cycle after the reset ends");
    reg_cycle();
    reg_arvalid = 1'b0;
    check(reg_rvalid && reg_rdata == 32'hFF && reg_rresp == OKAY, "first read after reset answered");
    reg_cycle();
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    check(!core_negative, "NEGATIVE cleared by reg_rst_n");
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    check(core_rst_n == 1'b0, "core held in reset after reg reset");
    pwr_rail_good = 1'b0;
    reg_cycles(2);

    // DRAIN AND POWER-DOWN
    $display("drain");
    power_up();
    write_expect(ADDR_IRQ_ENABLE, 32'h3F, 4'hF, OKAY);
    core_band_wait = 1'b1;
    reg_cycle();
    core_band_wait = 1'b0;
    core_idle = 1'b0;
    write_expect(ADDR_CTRL, 32'h2, 4'hF, OKAY);
    wait_state(DRAIN, 4);
    check(core_drain_req, "drain requested in DRAIN");
    reg_cycles(10);
    check(state() == DRAIN && pix_tvalid, "DRAIN waits for idle with the clamps open");
    write_expect(ADDR_CTRL, 32'h3, 4'hF, OKAY);
    wait_state(RUN, 2);
    check(!core_drain_req, "drain withdrawn in RUN");
    write_expect(ADDR_CTRL, NEGATIVE | 32'h2, 4'hF, OKAY);
    wait_state(DRAIN, 4);
    core_idle = 1'b1;
    reg_cycle();
    check(state() == DOWN, "idle leads to DOWN");
    check(!pix_tvalid && pwr_rail_on, "DOWN clamps with the rail on");
    check(!u_dut.u_power_seq.core_rst_n, "core reset requested in DOWN");
    edges_before = core_clk_edges;
    expect_state_for(DOWN, 4);
    check(core_clk_edges > edges_before, "core clock runs in DOWN");
    check(state() == OFF && !pwr_rail_on, "OFF after DOWN");
    core_idle = 1'b0;
    read_expect(ADDR_CTRL, NEGATIVE | 32'h2, OKAY);
    check(core_negative, "NEGATIVE kept through the power-down");
    read_expect(ADDR_IRQ_STATUS, 32'h20, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h20, 4'hF, OKAY);
    core_band_wait = 1'b1;
    reg_cycles(2);
    check(u_dut.u_regs.irq_status[5] == 1'b0, "BAND_LATE masked while clamped");
    core_band_wait = 1'b0;
    pulse_all_events(1'b0);
    pulse_all_events(1'b1);
    reg_cycle();
    check(u_dut.u_regs.irq_status[3:1] == 3'd0, "events masked while clamped");

    // QUICK POWER CYCLE
    $display("quick power cycle");
    write_expect(ADDR_CTRL, NEGATIVE | 32'h3, 4'hF, OKAY);
    reg_cycles(10);
    check(state() == OFF, "a good left over from the last power-on holds OFF");
    pwr_rail_good = 1'b0;
    wait_state(RAIL_UP, 4);
    pwr_rail_good = 1'b1;
    wait_state(RUN, 16);

    // SUPPLY FAULT
    $display("supply fault");
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    check(pix_tvalid, "clamps open before the fault");
    @(posedge reg_clk);
    #4;
    pwr_rail_good = 1'b0;
    core_band_wait = 1'b1;
    for (int index = IRQ_RECORD_OVERFLOW; index <= IRQ_FRAME_ABORT; index++) begin
      drive_event(index, 1'b1);
    end
    #1;
    check(pix_tvalid, "clamps still open before the next edge");
    reg_cycle();
    check(!pix_tvalid && !obj_tready, "clamps closed at the first edge after the fall");
    check(u_dut.u_regs.irq_status[5] == 1'b0, "BAND_LATE masked at the edge after a fall of pwr_rail_good");
    check(u_dut.u_regs.irq_status[3:1] == 3'd0, "events masked at the edge after a fall of pwr_rail_good");
    core_band_wait = 1'b0;
    for (int index = IRQ_RECORD_OVERFLOW; index <= IRQ_FRAME_ABORT; index++) begin
      drive_event(index, 1'b0);
    end
    check(state() == OFF && !pwr_rail_on, "fault returns to OFF");
    pwr_rail_good = 1'b1;
    reg_cycle();
    check(u_dut.u_regs.irq_status[4], "SUPPLY_FAULT set");
    reg_cycle();
    check(reg_irq, "fault interrupt");
    reg_cycles(8);
    check(state() == OFF, "good back at once is stale after a fault");
    pwr_rail_good = 1'b0;
    wait_state(RAIL_UP, 4);
    pwr_rail_good = 1'b1;
    wait_state(RUN, 16);
    @(posedge reg_clk);
    #4;
    pwr_rail_good = 1'b0;
    wait_state(OFF, 1);
    reg_cycles(2);
    write_expect(ADDR_IRQ_STATUS, 32'h10, 4'hF, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_CTRL, NEGATIVE | 32'h3, OKAY);
    check(core_negative, "NEGATIVE kept through two supply faults");
    write_expect(ADDR_CTRL, 32'h0, 4'hF, OKAY);

    // FAULT IN RESET
    write_expect(ADDR_CTRL, 32'h1, 4'hF, OKAY);
    wait_state(RAIL_UP, 4);
    pwr_rail_good = 1'b1;
    wait_state(RESET, 2);
    reg_cycles(3);
    pwr_rail_good = 1'b0;
    reg_cycle();
    check(state() == OFF, "a fault in RESET returns to OFF");
    reg_cycle();
    read_expect(ADDR_IRQ_STATUS, 32'h10, OKAY);
    write_expect(ADDR_CTRL, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h10, 4'hF, OKAY);

    // BOTH RESETS AT MINIMUM LENGTH
    $display("both resets");
    power_up();
    write_expect(ADDR_CTRL, NEGATIVE | 32'h3, 4'hF, OKAY);
    pulse_all_events(1'b0);
    reg_cycle();
    check(u_dut.u_regs.irq_status[3:1] == 3'b111, "events set before both resets");
    core_span_overflow = 1'b1;
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    bus_valid_checked = 1'b0;
    reg_cycles(4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycles(3);
    check(reg_awready && reg_arready, "port open after both resets");
    check(state() == OFF && !pix_tvalid, "OFF after both resets");
    reg_cycles(2);
    bus_valid_checked = 1'b1;
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    check(!core_negative, "NEGATIVE cleared by both resets");
    pwr_rail_good = 1'b0;
    reg_cycles(2);

    // TEST MODE
    $display("test mode");
    bus_valid_checked = 1'b0;
    core_frame_count = 16'h0005;
    test_mode = 1'b1;
    #1;
    check(pwr_rail_on, "rail forced on in test mode");
    check(pix_tvalid && obj_tready, "clamps forced open in test mode");
    edges_before = core_clk_edges;
    reg_cycles(2);
    check(core_clk_edges > edges_before, "core clock runs in test mode");
    rst_n = 1'b0;
    #1;
    check(!core_rst_n && !u_dut.clk_rst_n, "clk resets follow rst_n in test mode");
    rst_n = 1'b1;
    reg_rst_n = 1'b0;
    #1;
    check(core_rst_n, "core reset follows rst_n in test mode");
    check(!u_dut.reg_domain_rst_n, "reg reset follows reg_rst_n in test mode");

    // A reset of the register domain alone raises no interrupt from the span overflow level held high.
    reg_rst_n = 1'b1;
    reg_cycles(2);
    check(u_dut.u_regs.irq_status == 6'd0, "no interrupt bit after reg reset with the span overflow level high");
    test_mode = 1'b0;
    core_span_overflow = 1'b0;
    reg_cycles(4);

    if (errors != 0) begin
      $fatal(1, "tb_aon: %0d checks failed", errors);
    end
    $display("tb_aon: PASS, %0d checks", checks);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_aon: time-out");
  end

endmodule
