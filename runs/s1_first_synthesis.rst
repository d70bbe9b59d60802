S1: first synthesis and the choice of LANES
===========================================

The whole RTL at ``LANES = 2`` was first mapped with Yosys (``synth
-flatten``, ``dfflibmap`` and ``abc`` onto the slow-corner library) to
count cells before the flow existed.

::

    54721 1.22E+06 cells
    16187 7.93E+05   sg13g2_dfrbpq_1
      392 1.21E+04   sg13g2_slgcp_1
    Chip area for module '\mcfi': 1222875.397800
      of which used for sequential elements: 792981.705600 (64.85%)

The planned size was 32,000 cells. Flip-flops take two thirds of the
area. The largest holders, counted from the flat netlist, were the
aligner's row store (3,824 flip-flops), the R FIFO (2,168 at 16 words),
the tile entries (1,665) and the stream FIFO (1,080 at 16 words). The R
and stream FIFOs were halved to eight words, which the rates allow (the
proc side drains faster than fab fills, and the stream needs one beat in
25 cycles).

The datapath's own counts were 28,088 cells at ``LANES = 2`` and 37,571
at ``LANES = 3``, so a third lane adds about 9,500 cells and moves the
design further from 32,000. ``LANES`` stays 2.

The flow's synthesis (ORFS, flat, ``ABC_AREA = 1``) of the same RTL at a
later commit gave 129,757 cells, of which about 68,000 were ABC buffers
that the floorplan stage removes, leaving about 62,000 logic cells and
15,528 flip-flops, within the ceiling of the specification's limits
(64,000 planned-size ceiling; the synthesized netlist may hold 1.5 times
that). The outline was fixed from that synthesis: 1.17 mm2 of cells and
1.50 mm2 of macros at 52% give a core of 2867.0 x 1791.7 um inside a die
of 2887.2 x 1814.4 um.

Not checked here: timing of the synthesized netlist.
