// Figures of the 125 MHz grade, clk_sys and clk_tx at 8 ns.
package rsw_grade;

  localparam logic [5:0] START_DIVIDER      = 6'd12;   // 12 clk_tx cycles a bit until Run
  localparam logic [5:0] DIVIDER_MAX        = 6'd62;   // 2.02 Mbit/s
  localparam int         TIMER_UNIT_CYCLES  = 20;      // 160 ns
  localparam bit         CLOCK_GATING       = 1'b0;    // register banks not clock gated
  localparam bit         REVISION_CELLS     = 1'b0;    // ID revision held in the read logic

endpackage
