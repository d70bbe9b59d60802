R1: first routed layout and a trial sign-off
============================================

R1 took the clock tree of CT2 (RTL of 3532f38, placement of P6) through
global routing, detailed routing on Metal2 to Metal5 with antenna
repair, filler cells and the GDS merge. It was built to find the problems
of the back end before the RTL freeze, and its layout is not the one
handed on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route after the tree
     - 0 overflow, setup -0.009 ns (slow), hold met after repair
   * - Detailed route, 8 threads
     - 27,460 violations after the first pass, 0 after the fifth, 2,009 s
   * - Antenna repair
     - 17 nets, then 1, then 0, in three rounds of diodes and rerouting

A trial ``signoff run --only timing,layout,decks`` on this layout gave:

::

    PASS  placement    3 of 3 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 100 s
    ERROR power        0 of 1 items passed, 118 s
            error run: yosys exited with 1: ... ERROR: Cannot add cell `\clock_root_fab33807' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 406 s
    FAIL  electrical   0 of 28 items passed, 413 s
            fail slew/func_120/slow_1p08V_125C: 1448 pins over; worst u_datapath.u_blend.u_output_gate.u_cell_clone14/SCE 8.966 ns (at most 2.507)
            fail capacitance/func_120/slow_1p08V_125C: 157 pins over; worst u_strip.g_capture[4].captured[52]$_DFF_P_/Q 555.2 fF (at most 300)
            fail fanout/func_120/slow_1p08V_125C: 2 pins over; worst clkbuf_5_0__f_proc_clk_regs/X 10 (at most 8)
    FAIL  slack        58 of 69 items passed, 427 s
            fail setup/func_120/slow_1p08V_125C: -0.03841 ns (at least 0), u_strip.u_writer.write_index[3]$_DFF_PN0_/Q to u_strip.u_bank_1_hi.u_mem/A_ADDR[3]
            fail hold/func_120/fast_1p32V_m40C: -0.029704 ns (at least 0), u_fetch.u_fill.write_data[5]$_DFF_P_/Q to u_wcache.u_prev_0.u_mem/A_DIN[5]
            fail gating_setup/scan_shift/slow_1p08V_125C: -1.4745 ns (at least 0), u_clocks.u_proc_mux.disable_a$_DFF_NN0_/Q to u_clocks.u_proc_mux.u_gate_a/B
            fail setup/scan_shift/slow_1p08V_125C: -0.94794 ns (at least 0), region_sel to u_clocks.u_proc_mux.enable_b_1$_DFF_PN0_/D
            fail hold/scan_shift/slow_1p08V_125C: -0.63611 ns (at least 0), u_pixfifo.rd_gray[2]$_DFF_PN0_/Q to u_pixfifo.u_rd_gray_sync.stage_1[2]$_DFF_PN0_/D
            fail output_hold/scan_shift/slow_1p08V_125C: -0.39483 ns (at least 0), u_video.pix_data[17]$_DFF_PN0_/Q to pix_data[17]
    FAIL  clocks       19 of 27 items passed, 777 s
            fail tree/func_120: pix_clk_100, proc_clk_100: drives 2 registers with no tree between
            fail slew/func_120/typ_1p20V_25C: 155.54 ps (at most 150), u_pixfifo.u_wr_gray_sync.q[0]$_DFF_PN0_/CLK
            fail port_skew/scan_shift/slow_1p08V_125C/scan_clk: 0.9815 ns (at most 0.6)
    PASS  constrained  26 of 26 items passed, 777 s
    PASS  exceptions   3 of 3 items passed, 777 s
    PASS  sdc          34 of 34 items passed, 778 s
    PASS  routing      6 of 6 items passed, 826 s
    PASS  lvs          11 of 11 items passed, 1085 s

Each finding led to a change of the flow before the routed run of the
frozen RTL:

- ``insert_buffer`` gives the tree roots' buffer and net one name, which
  Verilog and SPEF readers refuse (power, parasitics). The ECO stage
  renames such nets, and the final stage stops on any that is left.
- The cloned clock gates' test enables were never buffered, because case
  analysis held ``scan_mode`` while the design was repaired (1,448 slew
  misses). The ECO stage repairs with the scan controls free.
- Macro clock buffers joined to a leaf's input raised its fanout to 10.
  The ECO stage moves them to leaf inputs with room.
- The source clock ports drove the mux flip-flops directly once the
  flow had removed the port buffers. The ECO stage puts a buffer between.
- The mux gates' enables in scan_shift are held by ``scan_mode`` through
  the mux flip-flops' reset, so ``mcfi_scan_shift.sdc`` sets them by case
  analysis as func_120 does, and ``region_sel``, which has 5.0 ns outside,
  gets a 12 ns bound there.
- Setup and hold at the macros missed by 0.04 and 0.03 ns with the
  sign-off parasitics. The ECO stage repairs on extracted parasitics,
  scaled to the corners' RC, with a hold margin of 0.1 ns.

The scan_shift hold misses (crossings, reset synchronizers, outputs) and
the scan_clk port skew are left: all three trees run from scan_clk there,
and the flow repairs hold in func_120 only, because OpenSTA cannot read
the second mode's port delays over the first in one session.

DRC was started in the same run with the kit's main and extra rules; its
result is given in the run table once it ends.
