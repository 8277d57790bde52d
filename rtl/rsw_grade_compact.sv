// Figures of the 100 MHz compact derivative, release 1.3's with revision cells for the ID.
package rsw_grade;

  localparam logic [5:0] START_DIVIDER      = 6'd10;   // 10 clk_tx cycles a bit until Run
  localparam logic [5:0] DIVIDER_MAX        = 6'd50;   // 2 Mbit/s
  localparam int         TIMER_UNIT_CYCLES  = 16;      // 160 ns
  localparam bit         CLOCK_GATING       = 1'b1;    // register banks behind rsw_clock_gate
  localparam bit         REVISION_CELLS     = 1'b1;    // ID revision from rsw_revision tie cells

endpackage
