// Spare-cell map of reset_hold for the metal-only change: generic gates that the ECO script puts onto free spares.
module reset_hold_spares (rst_in, rst_out);
  input  rst_in;    // synchronized core reset
  output rst_out;   // held core reset, into the reset tree

  // The held reset drives the existing tree's root through a strong buffer
  // beside it, so that the reset paths keep their timing.
  BUF4  root         (.A(held), .Y(rst_out));

  // HOLD
  // hold_n_q is cleared by rst_in and set once bits 4, 1 and 0 read 1, 0, 0:
  // D = !(held & qn4 | held & !(qn1 & qn0) | rst_in).
  FLOP  hold_n_q     (.D(hold_next), .QN(held));
  NAND2 low_bits     (.A(qn1), .B(qn0), .Y(not_low));
  AOI21 keep         (.A1(held), .A2(not_low), .B(rst_in), .Y(keep_n));
  INV   keep_inv     (.A(keep_n), .Y(keep_or_reset));
  AOI21 hold_gate    (.A1(held), .A2(qn4), .B(keep_or_reset), .Y(hold_next));

  // COUNT
  // Each bit is cleared by rst_in and shifts up; bit 0 takes XNOR of bits 4
  // and 1. A flop's QN gives the complement of its bit.
  FLOP  \count_q[0]  (.D(d0), .QN(qn0));
  FLOP  \count_q[1]  (.D(d1), .QN(qn1));
  FLOP  \count_q[2]  (.D(d2), .QN(qn2));
  FLOP  \count_q[3]  (.D(d3), .QN(qn3));
  FLOP  \count_q[4]  (.D(d4), .QN(qn4));
  XOR2  feedback     (.A(qn4), .B(qn1), .Y(taps));
  NOR2  next_0       (.A(rst_in), .B(taps), .Y(d0));
  NOR2  next_1       (.A(rst_in), .B(qn0), .Y(d1));
  NOR2  next_2       (.A(rst_in), .B(qn1), .Y(d2));
  NOR2  next_3       (.A(rst_in), .B(qn2), .Y(d3));
  NOR2  next_4       (.A(rst_in), .B(qn3), .Y(d4));
endmodule
