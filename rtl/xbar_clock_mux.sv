// Core clock root mux
module xbar_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk
);

  logic scan_mode_n;

  // Build the root mux from an AO22 and an inverter because the kit has no
  // clock mux cell. scan_mode is static in every mode and cannot glitch it.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_root_mux (
    .A1 (clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (core_clk)
  );

endmodule
