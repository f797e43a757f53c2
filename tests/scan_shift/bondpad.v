// =============================================================================
// bondpad.v : bond pad without function for netlist simulation
// =============================================================================

module bondpad_70x70 (
  inout pad
);
endmodule
