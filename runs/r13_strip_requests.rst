R13: registered strip requests, and trials T22 and T23
=====================================================

Run R13 is the first layout of the strip buffer whose writer and reader
register their bank requests a cycle ahead (commit ae67da2,
``rtl_freeze.rst``), with trial T21's tree ends in the tree stage. It
was built from a clean clone at ten threads, with ``make grt`` at ae67da2
and then ``make signoff`` at b35a74f, which changes no flow, constraint
or RTL file. It was stopped in the third antenna round after the route
of its first ECO round, so that run R14 could have the cores. Its routed
database before the ECO and that database's extracted wires had been
written. No sign-off ran on it.

Trials T22 and T23 ran the tree stage again on R13's ``place.odb``, in
build folders of their own, to find why R13's proc tree missed on the
extracted wires and what the tree stage must see to prevent it.

R13 by stage
------------

Slacks are in ns at the slow corner for setup and the fast corner for
hold, from the flow's own reports, which time the functional mode with
the scan enable free.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold (fast)
     - Notes
   * - Placement
     - +0.84
     -
     -
   * - Tree
     - +0.098
     - +0.051
     - worst path ``u_datapath.u_blend.hold`` into a clock gate enable
       of the aligner; the strip arbitration is no longer among them
   * - Global route, before repair
     - -0.244
     - -0.666
     - 136 slew and 96 capacitance misses
   * - Global route, after repair
     - -0.090
     - +0.043
     - worst path from ``u_strip.u_bank_1_lo.u_mem`` into
       ``u_strip.g_capture[2]``: the macro clocked 1.0 ns after its capture
       registers; two slew misses left
   * - Detailed route, extracted
     - -0.074
     - -0.003
     - one slew and two capacitance misses; the worst path is
       ``scan_in[4]`` into ``u_strip.u_bank_2_lo.pin_data[63]`` through the
       scan input, which sign-off does not time in the functional modes;
       the next is ``u_strip.u_reader.read_slot[9]`` into
       ``u_strip.u_bank_2_lo.pin_addr[4]`` at -0.05 ns (R12: -0.194 ns
       from ``u_strip.u_writer.write_index[0]``)
   * - ECO round 1, after the repair
     - +0.111
     - +0.037
     - repair went through without a stop; 56 nets routed again

The strip arbitration path of R13 starts at the reader's slot register
and runs through the conflict test, the grant and the bank decode (1.4
ns) before a broadcast wire of 3.3 ns to bank 2, which ``buf_2`` repair
buffers drive at about 0.9 ns each. The compares of R12's path are gone
from it.

The read paths of the six strip macros into their capture registers, on
the extracted wires before the ECO, had +0.38, +0.37, +0.11, +0.46, +0.53
and +0.53 ns (banks 0 to 2, low and high half). Bank 1's low half is the
tightest because its clock pin hangs on a buffer beside a register leaf,
later than its capture registers.

R13's trees
-----------

The own clock check ran on R13's ``cts.odb`` with placement estimates,
and on ``route_before_eco.odb`` with ``eco_before_1_slow.spef`` and
``eco_before_1_fast.spef`` (``PARASITICS=extracted``). Figures are the
earliest and latest sink and the skew, in ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Tree stage, placement estimates
     - Routed, extracted wires
     - Limits
   * - proc
     - slow
     - 2.608 to 3.169 (0.561)
     - 2.255 to 3.096 (0.842)
     - 3.0, 0.6
   * - proc
     - fast
     - 1.274 to 1.664 (0.390)
     - 0.993 to 1.336 (0.344)
     - 3.0, 0.6
   * - pix
     - slow
     - 1.774 to 2.036 (0.262)
     - 1.536 to 1.868 (0.331)
     - 2.7, 0.5
   * - pix
     - fast
     - 1.029 to 1.078 (0.049)
     - 0.690 to 0.825 (0.135)
     - 2.7, 0.5
   * - fab
     - slow
     - 2.016 to 2.364 (0.348)
     - 1.703 to 1.959 (0.256)
     - 2.7, 0.5
   * - fab
     - fast
     - 1.093 to 1.330 (0.237)
     - 0.739 to 0.857 (0.118)
     - 2.7, 0.5

The proc sinks fall into classes by the first cell below the root buffer
and by what drives them. The tree builder gives the free registers and
most macro pins a trunk of their own (``clkbuf_regs_1``), behind nine
``sg13g2_buf_16`` delay buffers, to balance them against the clock gates'
trunk (``clkbuf_0_proc_clk``). Arrivals at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Sinks
     - Estimates: min, median, max
     - Extracted: min, median, max
   * - gated, main trunk
     - 11,706
     - 2.608, 2.905, 3.055
     - 2.255, 2.656, 2.894
   * - free, delay trunk
     - 1,211
     - 2.667, 2.801, 3.054
     - 2.582, 2.646, 2.968
   * - macro, delay trunk
     - 12
     - 2.964, 3.032, 3.132
     - 2.767, 2.925, 2.963
   * - gated, delay trunk
     - 8
     - 3.167, 3.168, 3.169
     - 3.091, 3.094, 3.096

On the extracted wires the main trunk's long branches came 0.25 to 0.35
ns earlier than estimated, while the delay trunk, whose delay lies in
buffers on short wires, came about 0.1 ns earlier. The earliest sinks
were ``u_strip.u_bank_1_lo.pin_data`` behind ``u_data_gate``, which the
tree ends had moved to an earlier net on the estimates (3.187 ns), and the
latest the eight ``u_pixfifo.g_word[4]`` registers behind a gate copy on
the delay trunk. The platform's clock wire (2.49e-3 kohm/um, 1.45e-4
pF/um) is that of a narrow lower layer, while every clock net over 300 um
routes on the wide rule on Metal3 to Metal5. The builder and the tree
ends therefore balanced the tree on delays that the routed wires do not
have.

Trial T22: macro clock pins
---------------------------

T22 ran the tree stage of R13's flow with ``move_macro_clocks``
(``flow/clock_tail.tcl``) on R13's ``place.odb`` at two threads. The
procedure moves the buffer of a macro clock pin that arrives after its
capture registers to an earlier ungated tree net within 400 um, and
places the buffer at the pin. It moved both bank 1 pins (3.093 and 3.132
ns, capture registers at 2.618 and 2.861 ns). With the pins allowed to
come up to 0.15 ns before their capture registers, bank 1's low pin came
at 2.482 ns, and with 0.03 ns before to 0.10 ns after (the values taken)
at 2.526 ns, which made it the tree's earliest sink on the estimates
(skew 0.643 ns). The read path itself is decided by the routed clock, so
the rule was kept, and T23 judged it on calibrated estimates.

Trial T23: clock wires of the estimates
---------------------------------------

Three values of the clock wire's resistance and capacitance were tried
with ``estimate_parasitics -placement`` on R13's routed database, one
session each, and compared with the extracted arrivals class by class.
Figures are min, tenth percentile, median, 90th percentile and max at
the slow corner, in ns.

.. list-table::
   :header-rows: 1

   * - Clock wire (kohm/um, pF/um)
     - Gated, main trunk
     - Free, delay trunk
     - Gated, delay trunk
   * - Extracted wires
     - 2.255, 2.517, 2.656, 2.752, 2.894
     - 2.582, 2.600, 2.646, 2.757, 2.968
     - 3.096
   * - 0.6e-3, 1.8e-4
     - 2.235, 2.535, 2.680, 2.781, 2.898
     - 2.646, 2.661, 2.695, 2.770, 2.809
     - 3.126
   * - 1.0e-3, 1.6e-4 (taken)
     - 2.284, 2.554, 2.692, 2.782, 2.897
     - 2.608, 2.636, 2.672, 2.745, 2.809
     - 3.085
   * - 1.5e-3, 1.45e-4
     - 2.360, 2.600, 2.728, 2.807, 2.915
     - 2.595, 2.640, 2.679, 2.757, 2.849
     - 3.073

The middle values put every class within 0.04 ns of the extracted
figures, except the latest free registers (``u_wcache.read_data_prev``,
2.968 ns extracted, 2.809 ns estimated), whose branch the estimates
still place 0.16 ns early. From commit 245dd75 every stage reads these
values for its placement estimates (``read_wire_rc`` in
``flow/common.tcl``), so the tree builder balances its trunks on them,
and the own check at the tree stage reads them too.

T23 then ran the tree stage of 245dd75 on R13's ``place.odb`` at four
threads. The builder now put the median proc sink at 2.497 ns. The tree
ends moved five late branches and both bank 1 macro clock pins (to 2.303
and 2.322 ns, their capture registers at 2.371 and 2.395 ns). The own
check on the tree stage, with the same clock wires, gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow
     - Fast
   * - proc
     - 2.303 to 2.789 (0.486)
     - 1.081 to 1.315 (0.234)
   * - pix
     - 1.573 to 1.761 (0.188)
     - 0.770 to 0.827 (0.056)
   * - fab
     - 1.785 to 2.038 (0.253)
     - 0.862 to 1.013 (0.150)

Setup after T23's tree was -0.017 ns (``u_datapath.u_blend.hold`` into
an aligner clock gate enable, through ``buf_2`` repair buffers), and hold
+0.061 ns slow and +0.049 ns fast. These are screens on estimates; run
R14 builds 245dd75 from a clean clone, and its routed trees decide.
