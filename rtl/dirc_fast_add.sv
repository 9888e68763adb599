// Parallel-prefix adder

module dirc_fast_add #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Each level's generate and propagate terms are kept, because the area
  // mapping of synthesis otherwise folds the prefix tree into a ripple chain
  // of about two gates a bit.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] generate_term;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] propagate_term;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;

  // form bit terms, the carry in joining bit 0
  assign half_sum = a ^ b;
  assign generate_term[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_term[0] = {half_sum[WIDTH-1:1], 1'b0};

  // combine spans of 1, 2, 4 and more bits
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_term[level][i] = generate_term[level-1][i] | (propagate_term[level-1][i] & generate_term[level-1][i-SPAN]);
        assign propagate_term[level][i] = propagate_term[level-1][i] & propagate_term[level-1][i-SPAN];
      end else begin : g_pass
        assign generate_term[level][i] = generate_term[level-1][i];
        assign propagate_term[level][i] = propagate_term[level-1][i];
      end
    end
  end

  // add the carries
  assign carry = {generate_term[LEVELS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];

endmodule
