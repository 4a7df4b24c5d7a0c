// Message queue in front of a lane, with a registered ready and a registered head.
module rip_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,                          // power of two
  parameter int RESERVE = 0                         // entries kept free for pushes in flight
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,                   // room for a push in this cycle and RESERVE more
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] next_index;                // entry behind the head
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_next;
  logic [WIDTH-1:0]      following;

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
      write_index <= '0;
      next_index <= INDEX_BITS'(1);
    end else begin
      count <= count_next;
      ready <= (count_next < (INDEX_BITS + 1)'(DEPTH - RESERVE));
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        next_index <= next_index + 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  // HEAD
  // The head is a copy of the oldest entry, loaded one cycle ahead, so that the lane's
  // first stage starts from flops and not from the storage multiplexer.
  assign following = (push && count == (INDEX_BITS + 1)'(1)) ? push_data : entries[next_index];

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= following;
    end else if (push && count == '0) begin
      head_data <= push_data;
    end
  end

  assign head_valid = (count != '0);

endmodule
