// ============================================================================
// corner_trial.v : chip netlist of the reserved corner trial
// ============================================================================

// A test input: the block with its ports open and the stand-in monitor,
// whose two pins leave the chip through ports of their own.
module corner_trial (sense, ctrl);
  output sense;
  input  ctrl;

  sft_top u_block ();

  sft_monitor_standin u_monitor (
    .sense (sense),
    .ctrl  (ctrl)
  );
endmodule
