// Figures of the 100 MHz deep-buffer derivative, release 1.5's function with 4096-place buffers.
package rsw_grade;

  localparam logic [5:0] START_DIVIDER       = 6'd10;   // 10 clk_tx cycles a bit until Run
  localparam logic [5:0] DIVIDER_MAX         = 6'd50;   // 2 Mbit/s
  localparam int         TIMER_UNIT_CYCLES   = 16;      // 160 ns
  localparam bit         CLOCK_GATING        = 1'b1;    // register banks behind rsw_clock_gate
  localparam bit         REVISION_CELLS      = 1'b1;    // ID revision from rsw_revision tie cells
  localparam logic [7:0] ID_REVISION         = 8'h10;   // ID bits 7:0, first revision of the 4096-place part
  localparam int         BUFFER_DEPTH        = 4096;    // receive buffer places
  localparam int         BUFFER_ADDRESS_BITS = $clog2(BUFFER_DEPTH);
  localparam bit         TWO_CYCLE_READ      = 1'b1;    // read register at the second edge after a read

endpackage
