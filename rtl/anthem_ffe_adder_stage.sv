// FFE adder tree stage

module anthem_ffe_adder_stage #(
  parameter int INPUTS = 32,
  parameter int WIDTH = 14
) (
  input  logic clk,
  input  logic [INPUTS*WIDTH-1:0] operands,
  output logic [((INPUTS+3)/4)*(WIDTH+2)-1:0] sums
);

  localparam int PAIRS = (INPUTS + 1) / 2;
  localparam int OUTPUTS = (PAIRS + 1) / 2;

  logic signed [WIDTH-1:0] operand [INPUTS];
  logic signed [WIDTH:0] pair_sum [PAIRS];
  logic signed [WIDTH+1:0] quad_sum [OUTPUTS];

  // Unpack the operands
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      operand[i] = operands[WIDTH*i +: WIDTH];
    end
  end

  // Add two levels
  // An odd operand out at either level passes through sign-extended.
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      if (2 * i + 1 < INPUTS) begin
        pair_sum[i] = (WIDTH+1)'(operand[2*i]) + (WIDTH+1)'(operand[2*i+1]);
      end else begin
        pair_sum[i] = (WIDTH+1)'(operand[2*i]);
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (2 * i + 1 < PAIRS) begin
        quad_sum[i] = (WIDTH+2)'(pair_sum[2*i]) + (WIDTH+2)'(pair_sum[2*i+1]);
      end else begin
        quad_sum[i] = (WIDTH+2)'(pair_sum[2*i]);
      end
    end
  end

  // Register the sums
  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      sums[(WIDTH+2)*i +: WIDTH+2] <= quad_sum[i];
    end
  end

endmodule
