R16: where the power goes
=========================

Run R16 is the layout of release 1.1 (``r16_channel_driver.rst``). Its
sign-off run, ``signoff run signoff/mcfi.toml --record`` on R16's build,
put the block at 76.22 mW on the workload run: 58.19 mW internal, 17.99
mW switching and 0.04 mW leakage. This record breaks that figure down by
group of cells and by kind of power. It reads what the sign-off run left
and changes nothing in the design or the flow.

What was read
-------------

The power check of that run (``build/signoff_record/power/`` in R16's
build folder) timed R16's final database with OpenSTA inside OpenROAD
and wrote the power of every leaf instance to ``instances.tsv``, 507,883
rows including the fillers. Its inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Used
   * - Database
     - ``layout/final.odb``, byte for byte R16's ``build/mcfi/final.odb``
   * - Wires
     - ``parasitics/typ_1p20V_25C.spef``, extracted from the same database
   * - Corner
     - typ_1p20V_25C (1.20 V, 25 C): the kit's typical standard cell
       Liberty and the typical Liberty of both SRAM macros
   * - Mode
     - func_120, from the check's ``ports.sdc``
   * - Activity
     - ``activity/activity.tcl`` from the testbench run
       ``+test=workload +seed=1``: two frames in
       1,015.4 us at 155.6 Mpixel/s, proc_clk_120 at 8.334 ns,
       ``region_sel``, ``scan_mode`` and ``scan_en`` held at 0, and
       every one of 309,463 pins annotated

The testbench runs every source clock, so proc_clk_100, pix_clk_100 and
scan_clk toggle at their ports during the workload and stop at the mux
cells that their selects close. The run has no cell delays, so glitch
power is left out, as the check notes. The macro figures rest on the
kit's typical-only SRAM Liberty and are estimates.

How the cells were grouped
--------------------------

``scripts/power_groups.tcl`` traces the clock network in the database and
writes it to a list. ``scripts/power_groups.py`` sums the table by that
list. No instance name enters the grouping. The commands, from the
project's root, where ``RECORD`` is ``build/signoff_record`` in R16's
build folder:

.. code-block:: sh

   DB=$RECORD/layout/final.odb OUTPUT=build/power/clock_network.tsv \
     openroad -no_splash -no_init -threads 1 -exit scripts/power_groups.tcl
   python3 scripts/power_groups.py --table $RECORD/power/instances.tsv \
     --network build/power/clock_network.tsv --report $RECORD/report.json

Each master is sorted by its Liberty cell. A cell with a register clock
pin is a register (the 15,360 scan and plain flip-flops), a cell with a
clock pin and no register clock is a clock gate (``sg13g2_slgcp_1``), and
the buffer and inverter flags mark tree buffers. Fillers and antenna
diodes (by their LEF class) and tie cells (outputs without inputs) form
the rest.

The clock ports are the sources of the clocks in
``constraints/mcfi_clocks.sdc``, which every mode reads. From each port
the trace goes forward through every cell that is neither a register
nor a macro, entering a clock gate only at its clock pin. From every
register clock pin and macro clock pin it goes back through the same
cells. The clock network is the set of cells on both traces, so it holds
every cell on a path from a clock port to a clock pin: the tree buffers,
the clock gates, and the NAND2 gating, OR and test mux cells of
``u_clocks``. The six flip-flops of each glitch-free mux run on the
source clocks and count as registers. Every cell that the forward trace
reached lies on such a path, so the trace found no dummy load and no
clock used as data. The 14 BIST clock pins of the macros are tied off and are
reached by no clock.

A cell's domain is named after the clock port that reaches it
(proc_clk_120 and proc_clk_100 give proc). Below a test mux scan_clk
reaches the tree as well, and the cell stays in its functional domain.
The scan domain is what scan_clk alone reaches: twelve ``scan_delay``
buffers and the three test mux NAND2 cells that take scan_clk. A buffer
lies behind a gate when a clock gate drives its input through buffers
alone, and a register is gated in the same way.

OpenSTA's own clock group in the same check counts the cells with a
clock on an output pin in func_120, 8,726 cells with 47.625 mW. The trace
finds 8,731 cells with the same power. The five more are the ``u_gate_b``
cells of the proc and pix muxes and the three ``u_test_s`` cells, whose
outputs the mode's case analysis holds constant. Together they leak
0.2 nW.

Results
-------

Power by group, in mW and as a share of the check's total:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock network
     - 8,731
     - 33.773
     - 13.841
     - 0.0112
     - 47.625
     - 62.5%
   * - Registers
     - 15,360
     - 17.671
     - 0.808
     - 0.0108
     - 18.490
     - 24.3%
   * - Combinational logic
     - 57,824
     - 1.705
     - 3.336
     - 0.0092
     - 5.051
     - 6.6%
   * - Macros (estimate)
     - 10
     - 5.038
     - 0.009
     - 0.0037
     - 5.051
     - 6.6%
   * - Fillers, antenna and tie cells
     - 425,958
     - 0.000
     - 0.000
     - 0.0009
     - 0.001
     - 0.0%
   * - All
     - 507,883
     - 58.187
     - 17.994
     - 0.0358
     - 76.217
     - 100%

The sums by kind agree with the check's figures to 0.0001 mW. OpenSTA
puts a net's switching power on its driving cell, so the switching power
of the clock nets is in the clock network's row. A net driven straight
from a port has no driving cell, and its power is in no row and not in
the check's total either.

The clock network by domain and by cell:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - proc
     - 7,395
     - 29.690
     - 12.215
     - 0.0095
     - 41.914
     - 55.0%
   * - fab
     - 1,178
     - 3.645
     - 1.376
     - 0.0015
     - 5.022
     - 6.6%
   * - pix
     - 143
     - 0.426
     - 0.246
     - 0.0002
     - 0.672
     - 0.9%
   * - scan
     - 15
     - 0.012
     - 0.005
     - 0.0000
     - 0.016
     - 0.0%
   * - Buffers ahead of the gates
     - 1,148
     - 18.965
     - 10.307
     - 0.0016
     - 29.274
     - 38.4%
   * - Buffers behind the gates
     - 5,652
     - 10.556
     - 2.862
     - 0.0088
     - 13.426
     - 17.6%
   * - Clock gates
     - 1,916
     - 4.246
     - 0.659
     - 0.0008
     - 4.906
     - 6.4%
   * - Mux and test mux cells
     - 15
     - 0.006
     - 0.013
     - 0.0000
     - 0.019
     - 0.0%

Of the 6,800 buffers and inverters, 6,776 are ``sg13g2_buf_16``, with
42.626 mW. The registers by their clock:

.. list-table::
   :header-rows: 1

   * - Registers
     - Cells
     - Internal
     - Switching
     - Total
     - Share
   * - proc, gated
     - 11,714
     - 9.805
     - 0.612
     - 10.425
     - 13.7%
   * - proc, free-running
     - 1,239
     - 5.822
     - 0.124
     - 5.947
     - 7.8%
   * - fab, gated
     - 2,011
     - 1.284
     - 0.051
     - 1.336
     - 1.8%
   * - fab, free-running
     - 124
     - 0.501
     - 0.006
     - 0.508
     - 0.7%
   * - pix, free-running
     - 85
     - 0.258
     - 0.014
     - 0.273
     - 0.4%
   * - pix, gated
     - 187
     - 0.000
     - 0.000
     - 0.001
     - 0.0%

The free-running proc registers include the six mux flip-flops on the
proc sources, and the pix ones those on the pix sources. The gated pix
registers hold the raster settings and saw almost no clock edge in the
workload.

The largest contributors are the proc tree, 41.91 mW or 55% of the
block, and within every tree the buffers ahead of the clock gates,
29.27 mW for 1,148 cells. The registers follow with 18.49 mW, nearly all
of it internal power at their clock pins.

Checks of the script
--------------------

On the full table the script ended ``PASS: the groups add up to the
check's total``. It was then run on bad inputs, with these results:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The table's first 400,000 lines
     - ``FAIL: the table has 399999 instances, the database 507883``
   * - The table cut at 20,000,000 bytes
     - ``FAIL: ...:288306: cannot parse 'FI' (1 fields)``
   * - The first macro's row doubled
     - ``FAIL: internal power sums to 58.6537 mW, the check gives
       58.1869 mW``
   * - No table
     - ``FAIL: cannot read the power table: [Errno 2] No such file or
       directory``

Each failure exits with status 1. Before the script compared the number
of rows with the instances of the database, the first copy passed, since
the lines it lost were all fillers with no power.

What was not done
-----------------

Only the typical corner and the func_120 workload were broken down. No
slow or fast corner, no func_100 run, no scan shift activity and no
vectorless estimate were compared. The activity has no glitches, so the
combinational figure is a lower bound. Power was not broken down by
module, and the clock trees' wire and pin capacitances were not split
out of the switching power.

Observations for the power work
-------------------------------

- The buffers ahead of the clock gates toggle on every edge and take
  38% of the block, 25.5 uW a cell on average against 2.4 uW for a
  buffer behind a gate. Nearly every tree buffer is an ``sg13g2_buf_16``.
  How many such buffers the trees need above the 1,916 gates decides the
  largest single share of the block's power.
- Register power is mostly clock pin power. The 1,239 free-running proc
  registers take 4.8 uW each, against 0.89 uW for a gated proc register,
  so the free-running tenth of the proc registers draws over a third of
  the proc registers' power.
- The data path is small beside the clocks: the combinational logic and
  the ten macros take 5.05 mW each, and the clock network with the
  registers takes 87% of the block.
