// ----------------------------------------------------------------------------
// fpf_scan_link.sv  Scan chain end buffer
// ----------------------------------------------------------------------------

module fpf_scan_link (
  input  logic a,
  output logic y
);

  sg13g2_buf_1 u_cell (
    .A (a),
    .X (y)
  );

endmodule
