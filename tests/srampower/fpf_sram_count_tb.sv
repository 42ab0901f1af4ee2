// ----------------------------------------------------------------------------
// fpf_sram_count_tb.sv  SRAM pin states over a bench run
// ----------------------------------------------------------------------------

// The bench runs as it does for sign-off.  On every rising edge of the
// core clock after the core reset, each macro's A_MEN, A_WEN and A_REN are
// sampled together, and the cycles in each of the eight states are counted,
// so that the energy per access can be taken from the Liberty tables by
// state rather than from each pin's probability alone.
module fpf_sram_count_tb;

  fpf_tb bench ();

  localparam int MACROS = 16;

  longint unsigned state_cycles [MACROS][8];
  longint unsigned bist_cycles  [MACROS][8];
  longint unsigned counted_cycles;
  realtime         first_edge;
  realtime         last_edge;

  logic [2:0] state [MACROS];
  logic [2:0] bist_state [MACROS];

  // ---------------------------------------------------------------- pins
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int DEPTH = 4 * slot + 2 * bank;
      localparam int THRESHOLD = DEPTH + 1;

      assign state[DEPTH] = {bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_depth.u_macro.A_MEN,
                             bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_depth.u_macro.A_WEN,
                             bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_depth.u_macro.A_REN};
      assign state[THRESHOLD] = {bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_threshold.u_macro.A_MEN,
                                 bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_threshold.u_macro.A_WEN,
                                 bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_threshold.u_macro.A_REN};
      assign bist_state[DEPTH] = {bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_depth.u_macro.A_BIST_MEN,
                                  bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_depth.u_macro.A_BIST_WEN,
                                  bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_depth.u_macro.A_BIST_REN};
      assign bist_state[THRESHOLD] = {bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_threshold.u_macro.A_BIST_MEN,
                                      bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_threshold.u_macro.A_BIST_WEN,
                                      bench.dut.u_linebuf.g_slot[slot].g_bank[bank].u_threshold.u_macro.A_BIST_REN};
    end
  end

  // ---------------------------------------------------------------- count
  initial begin
    counted_cycles = 0;
    foreach (state_cycles[macro, code]) begin
      state_cycles[macro][code] = 0;
      bist_cycles[macro][code] = 0;
    end
  end

  always @(posedge bench.dut.clk) begin
    if (bench.dut.rst_n === 1'b1) begin
      if (counted_cycles == 0)
        first_edge = $realtime;
      last_edge = $realtime;
      counted_cycles++;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (^state[macro] === 1'bx || ^bist_state[macro] === 1'bx) begin
          $display("SRAM COUNT FAIL: unknown enable at macro %0d, %t", macro, $realtime);
          $finish;
        end
        state_cycles[macro][state[macro]]++;
        bist_cycles[macro][bist_state[macro]]++;
      end
    end
  end

  // ---------------------------------------------------------------- table
  // One line a macro: slot, bank, kind, then the cycles in each state
  // (MEN WEN REN as a binary number, 0 to 7), normal port then BIST port.
  final begin
    $display("SRAM COUNT cycles %0d first_ns %0.3f last_ns %0.3f", counted_cycles, first_edge, last_edge);
    for (int macro = 0; macro < MACROS; macro++) begin
      $write("SRAM COUNT macro slot %0d bank %0d %s", macro / 4, (macro / 2) % 2, macro % 2 ? "threshold" : "depth");
      for (int code = 0; code < 8; code++)
        $write(" %0d", state_cycles[macro][code]);
      for (int code = 0; code < 8; code++)
        $write(" %0d", bist_cycles[macro][code]);
      $write("\n");
    end
  end

endmodule
