// A block with no cells and one input, on which the ECO stage's outline keep-outs are tested
// (tests/cases/outline_keepout/run.tcl).
module keepout_case (input notch_pin);
endmodule
