T21: the ends of the proc tree
==============================

In run R11 the own clock check (``scripts/clock_tree_report.tcl``, on
placement estimates of the final database) gave the proc tree 2.376 to
3.145 ns at the slow corner: 3.145 ns against the insertion target of
3.0 ns, and a skew of 0.769 ns against 0.6 ns. The median sink arrived
at about 2.67 ns. ``flow/trials/proc_tree_tail.tcl`` reads a database,
makes the changes that its settings ask for and reports the proc sinks'
earliest and latest arrivals at both corners, before and after, as the
own check measures them. It sources ``flow/clock_tail.tcl``,
which commit b7aa8bb took into the tree stage for run R12, and which is
a trial again since R12 stopped in its ECO (``r12_proc_tree.rst``).

What R11's tree showed
----------------------

Per-sink arrivals of R11's final database, read with the tree's
structure:

- The four latest sinks (3.14 ns) were the clock pins of the strip bank 0
  pair and its ``pin_write`` and ``pin_enable`` registers, on
  ``clkbuf_leaf_130_proc_clk_regs``. That leaf took its input from a
  long-wire buffer (``wire33254``) over a net of 1,373 um, 0.315 ns after
  the buffer's output, and its own stage took 0.30 ns from that slow
  edge.
- Next came 39 sinks at 2.98 to 3.02 ns: the window cache's
  ``read_data_next`` registers on five leaves at the west edge, which
  ``clkbuf_5_0__f_proc_clk_regs`` drove from 450 um east of them over
  927 um of wire, and the registers behind two ``g_raster`` clock gate
  copies, which the builder had delayed for balance.
- The earliest sink, ``u_fetch.u_tags.tag_valid[64]`` at 2.376 ns, hung
  directly on the level-5 buffer ``clkbuf_5_5__f_proc_clk_regs`` beside
  the leaf buffers that it drove; the next sink came at 2.438 ns.

Changes tried on R11's final database
-------------------------------------

1. A buffer halfway on every proc tree net with a load more than 800 or
   600 um from its driver: the strip bank 0 leaf came later (3.309 ns),
   since the added stage cost more than the shorter wire saved, and the
   west leaves moved from 3.012 to 3.079 ns (800 um) or 3.000 ns
   (600 um). Not taken.
2. A leaf buffer (``sg13g2_buf_8``) for each register that a tree net
   drives beside tree buffers (three registers): the earliest sink moved
   from 2.376 to 2.438 ns, skew 0.711 ns. Taken.
3. Moving the input of each late branch head to an earlier tree net
   nearby. A first form compared leaf inputs with the median leaf input,
   which mixes leaves above clock gates with leaves of plain registers
   and moved 40 and more leaves that were not late; it was dropped. The
   second form compares each head's latest sink with the median sink.
   With any tree net as a target it moved the strip bank 0 leaf onto a
   net behind a clock gate (``clkbuf_0_u_strip.u_bank_0_lo.data_clk``),
   which would have gated those registers; read in its log, this form
   was dropped too. The form taken moves only heads that no clock gate
   drives, onto nets that no clock gate drives, within 400 um, with
   fewer than eight inputs, to the net whose driver's output is the
   latest that brings the head's latest sink to the median plus 0.22 ns,
   and at most 0.25 ns earlier (narrower windows of 0.08 and 0.10 ns
   found no net for the strip bank 0 leaf). With change 2: 2.438 to
   3.012 ns, skew 0.574 ns; the west leaves found no net and stayed the
   latest.
4. With 2 and 3, a buffer that drives a late head for which no net was
   found moves to the point of its loads' box nearest its own driver, if
   that shortens the path from its driver to its farthest load by more
   than 50 um. ``clkbuf_5_0__f_proc_clk_regs`` moved from (706, 529) to
   (449, 295) um, that path from 1,254 to 741 um. Result: 2.438 to
   2.973 ns, skew 0.535 ns. Taken.

The tree stage with 2, 3 and 4
------------------------------

The tree stage of commit b7aa8bb (14 threads, as R11) on R11's
``place.odb`` moved eleven branches and the one buffer, and gave
(``scripts/clock_tree_report.tcl`` on its ``cts.odb``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow (ns)
     - Skew, slow (ns)
     - Fast (ns)
     - Skew, fast (ns)
   * - proc
     - 2.436 to 2.971
     - 0.535
     - 1.217 to 1.492
     - 0.275
   * - pix
     - 1.844 to 1.979
     - 0.135
     - 0.988 to 1.160
     - 0.172
   * - fab
     - 2.285 to 2.685
     - 0.400
     - 1.232 to 1.469
     - 0.237

pix and fab are as in R11. The stage's own report after its repairs gave
setup +0.051 ns and hold +0.058 ns at the slow corner and +0.043 ns at
the fast corner (R11's tree stage: +0.065, +0.072 and -0.001 ns). The
latest proc sinks are now the ``g_raster[6]`` registers behind their
clock gate copy (2.971 ns), 29 ps inside the target.

In R11 the strip bank 0 macros' clock pins and their two pin registers
came 0.45 ns after most of the strip logic. Read on R11's extracted
wires, the setup slack into ``pin_write`` and ``pin_enable`` was 1.19 and
1.82 ns, into the macro pins 6.3 ns or more, and the read path from the
macro to ``g_capture[0]`` 0.41 ns, which an earlier macro clock helps;
the hold slack at the fast corner into those registers and macro pins
was 0.19 ns and more. Run R12 took the change into the whole flow: its
tree stage gave these same figures (its ``cts.odb`` was byte for byte
this trial's), and it stopped in the ECO of its route stage
(``r12_proc_tree.rst``), so no signed-off layout carries the change.
