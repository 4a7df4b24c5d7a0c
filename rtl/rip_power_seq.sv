// Sequencer of the switched supply, clamps, core clock and core reset.
module rip_power_seq (
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       power_request,                 // CTRL.POWER
  input  logic       pwr_rail_good,
  input  logic       core_idle,                     // clamped
  output logic       pwr_rail_on,
  output logic       iso_n,
  output logic       clock_enable,
  output logic       core_rst_n,
  output logic       drain_req,
  output logic [2:0] state,
  output logic       supply_fault,                  // one cycle
  output logic       rail_good                      // pwr_rail_good as sampled
);

  // STATES
  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] RAIL_UP = 3'd1;
  localparam logic [2:0] RESET = 3'd2;
  localparam logic [2:0] UNCLAMP = 3'd3;
  localparam logic [2:0] RUN = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] DOWN = 3'd6;

  localparam logic [2:0] RESET_CYCLES_M1 = 3'd7;
  localparam logic [2:0] DOWN_CYCLES_M1 = 3'd3;

  logic [2:0] next_state;
  logic [2:0] count;
  logic       rail_low_seen;
  logic       rail_expected;
  logic       fault;
  logic       rail_on_reg;
  logic       iso_n_reg;
  logic       clock_enable_reg;
  logic       core_rst_n_reg;

  // SUPPLY FAULT
  assign rail_expected = (state == RESET)
                       | (state == UNCLAMP)
                       | (state == RUN)
                       | (state == DRAIN)
                       | (state == DOWN);
  assign fault = rail_expected & ~pwr_rail_good;

  // NEXT STATE
  always_comb begin
    next_state = state;
    case (state)
      OFF: begin
        if (power_request && rail_low_seen) begin
          next_state = RAIL_UP;
        end
      end
      RAIL_UP: begin
        if (!power_request) begin
          next_state = OFF;
        end else if (pwr_rail_good) begin
          next_state = RESET;
        end
      end
      RESET: begin
        if (count == 3'd0) begin
          next_state = UNCLAMP;
        end
      end
      UNCLAMP: begin
        next_state = RUN;
      end
      RUN: begin
        if (!power_request) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (power_request) begin
          next_state = RUN;
        end else if (core_idle) begin
          next_state = DOWN;
        end
      end
      DOWN: begin
        if (count == 3'd0) begin
          next_state = OFF;
        end
      end
      default: begin
        next_state = OFF;
      end
    endcase
    if (fault) begin
      next_state = OFF;
    end
  end

  // STATE AND COUNT
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= OFF;
      count <= 3'd0;
    end else begin
      state <= next_state;
      if (next_state == RESET && state != RESET) begin
        count <= RESET_CYCLES_M1;
      end else if (next_state == DOWN && state != DOWN) begin
        count <= DOWN_CYCLES_M1;
      end else if (count != 3'd0) begin
        count <= count - 3'd1;
      end
    end
  end

  // A good level counts only once it has been seen low in OFF, so that a
  // quick power cycle cannot start from the previous power-on's good.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      rail_low_seen <= 1'b0;
    end else if (state != OFF) begin
      rail_low_seen <= 1'b0;
    end else if (!pwr_rail_good) begin
      rail_low_seen <= 1'b1;
    end
  end

  // REGISTERED OUTPUTS
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      rail_on_reg <= 1'b0;
      iso_n_reg <= 1'b0;
      clock_enable_reg <= 1'b0;
      core_rst_n_reg <= 1'b0;
      drain_req <= 1'b0;
      supply_fault <= 1'b0;
      rail_good <= 1'b0;
    end else begin
      rail_on_reg <= next_state != OFF;
      iso_n_reg <= (next_state == UNCLAMP) | (next_state == RUN) | (next_state == DRAIN);
      clock_enable_reg <= (next_state != OFF) & (next_state != RAIL_UP);
      core_rst_n_reg <= (next_state == RUN) | (next_state == DRAIN);
      drain_req <= next_state == DRAIN;
      supply_fault <= fault;
      rail_good <= pwr_rail_good;
    end
  end

  // TEST MODE OVERRIDES
  assign pwr_rail_on = rail_on_reg | test_mode;
  assign iso_n = iso_n_reg | test_mode;
  assign clock_enable = clock_enable_reg | test_mode;
  assign core_rst_n = core_rst_n_reg | test_mode;

endmodule
