mcfi_cadence
============

The cadence detector follows the specification's "Cadence detector"
section. It takes ``region`` and ``region_change`` from the scheduler,
which holds the only synchronizer of ``region_sel``. The detector and
the phase scheduler therefore see a change of region in the same cycle.

Pipeline
--------

Each statistics packet takes two cycles:

#. The field is classified: ``low`` compares ``diff_same`` (region 0) or
   ``diff_adj`` (region 1) against the threshold.
#. The field counter ``c``, the low position ``pos`` and ``conf`` are
   updated in the order of the specification, and ``c`` wraps at
   ``P - 1`` (4 for 3:2, 1 for 2:2).

``conf`` is the match count itself, 0 to 16, and changes two cycles after
``stat_valid``.

``region_change`` clears ``c``, ``pos`` and ``conf``. A field in stage 1
when the region changes was classified against the old pulldown and is
discarded.

The threshold input is connected to the scheduler's ``frame_threshold``,
the CADENCE_THRESHOLD sampled at the last frame start, so that a write
takes effect from the next frame as for every other proc_clk register.
Before the first frame start it holds the reset value.

Ports
-----

The unit runs on proc_clk with ``proc_rst_n``. It has no clock gate.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and reset
   * - ``stat_valid``, ``stat_diff_same``, ``stat_diff_adj``
     - in
     - 1, 24, 24
     - statistics from the parser
   * - ``threshold``
     - in
     - 24
     - field difference below which a field is low
   * - ``region``, ``region_change``
     - in
     - 1, 1
     - synchronized ``region_sel`` and its change pulse
   * - ``conf``
     - out
     - 5
     - lock confidence, 0 to 16
