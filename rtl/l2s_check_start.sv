// Start of the simulation checks after power-up
module l2s_check_start #(
  parameter int LOW_EDGES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  localparam int COUNT_WIDTH = LOW_EDGES > 2 ? $clog2(LOW_EDGES) : 1;

  logic [COUNT_WIDTH-1:0] low_edges = '0;
  logic armed_q = 1'b0;

  // Flops start from any value, and a reset that comes through plain flops (three into a bank, two
  // at the top) can read released for as many edges after power-up, so the checks start only once
  // rst_n has been low for LOW_EDGES edges.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= '0;
    end else if (low_edges != COUNT_WIDTH'(LOW_EDGES - 1)) begin
      low_edges <= low_edges + 1'b1;
    end else begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
