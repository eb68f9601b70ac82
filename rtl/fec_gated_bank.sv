// Register bank behind clock gates (revision 2.0). The bank's bits are spread
// over SPREAD shift groups from PHASE on: bit n is clocked by group
// (PHASE + n mod SPREAD) mod 4 through one fec_clock_gate per group, under that
// group's root gate, so a gated flop keeps the group of its bank and the shift
// rotation is unchanged. A gate opens in a cycle whose enable is high, in the
// core's synchronous reset (so that reset loads every flop of the bank and the
// gate's latch is known from the first low phase in reset), and in shift
// (test enable on scan_en). Each gate serves at least 8 flops.
//
// d is what the bank loads when its gate opens. Where the caller keeps the
// hold multiplexer (HOLD = 1: flags written one at a time under a shared
// gate, or banks whose d still holds q), simulation checks that d equals q in
// every cycle in which the gate stays closed, so a missing term of the enable
// shows as an assertion rather than as a lost write. Banks written by word
// without a hold multiplexer (HOLD = 0) load d only when enabled.
module fec_gated_bank #(
  parameter int WIDTH = 8,
  parameter int PHASE = 0,
  parameter int SPREAD = 1,
  parameter bit HOLD = 1
) (
  input  logic [3:0]       clk_group,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (SPREAD < 1 || SPREAD > 4 || WIDTH < 8 * SPREAD) begin : g_bad_parameters
    $error("fec_gated_bank: each of %0d gates must serve at least 8 of %0d flops", SPREAD, WIDTH);
  end

  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  for (genvar gate = 0; gate < SPREAD; gate++) begin : g_gate
    localparam int GROUP = (PHASE + gate) % 4;

    logic gated_clk;

    fec_clock_gate u_gate (
      .clk         (clk_group[GROUP]),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar index = gate; index < WIDTH; index += SPREAD) begin : g_bit
      logic bit_q;

      always_ff @(posedge gated_clk) begin
        bit_q <= d[index];
      end

      assign q[index] = bit_q;
    end

    // The bank holds whenever its gate stays closed
    if (HOLD) begin : g_hold_check
      always_ff @(posedge clk_group[GROUP]) begin
        if (rst_n === 1'b1 && scan_en === 1'b0 && enable === 1'b0) begin
          for (int index = gate; index < WIDTH; index += SPREAD) begin
            assert (d[index] === q[index])
              else $error("gated bank: bit %0d changes while its gate is closed", index);
          end
        end
      end
    end
  end

endmodule
