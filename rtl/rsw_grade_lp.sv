// Figures of the 100 MHz low-power release, clk_sys and clk_tx at 10 ns, with clock gating.
package rsw_grade;

  localparam logic [5:0] START_DIVIDER      = 6'd10;   // 10 clk_tx cycles a bit until Run
  localparam logic [5:0] DIVIDER_MAX        = 6'd50;   // 2 Mbit/s
  localparam int         TIMER_UNIT_CYCLES  = 16;      // 160 ns
  localparam bit         CLOCK_GATING       = 1'b1;    // register banks behind rsw_clock_gate
  localparam bit         REVISION_CELLS     = 1'b0;    // ID revision held in the read logic

endpackage
