R12: the proc tree's ends through the flow
==========================================

R12 is ``make signoff THREADS=14`` from a clean clone of commit b7aa8bb,
which took the tree changes of trial T21 (``t21_proc_tree_tail.rst``)
into the tree stage, with an empty ``build/`` and an empty home folder.
It stopped three times in the ECO of its route stage and reached no
sign-off. Each time it was resumed from its global-routed database with
the stages before kept (their inputs were the same in content; the files
were touched so that make would not rebuild them), at a new commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup, slow (ns)
     - Hold (ns)
     - Notes
   * - synthesis to placement
     - 01:57
     -
     -
     - the same as R11's
   * - tree, scan_hold
     - 02:04
     - +0.051 after the tree
     - +0.058 slow, +0.043 fast after the tree
     - three registers given leaf buffers, eleven late branches moved,
       one tree buffer moved; ``cts.odb`` byte for byte the one of trial
       T21's tree stage: proc 2.436 to 2.971 ns, skew 0.535 ns (own
       check, slow)
   * - global route
     - 02:28
     - -0.483 before repair, +0.324 after
     - -0.289 fast before, -0.085 fast after
     - R11: -0.785, +0.428 and -0.159 ns
   * - detailed route
     - 02:49
     - -0.194 extracted (``u_strip.u_writer.write_index[0]`` to
       ``u_strip.u_bank_2_lo.pin_addr[5]``, two endpoints)
     - +0.039 slow, -0.000 fast
     - 1,176 s; 5 slew misses
   * - ECO round 1, first attempt (b7aa8bb)
     - 03:13
     -
     -
     - stopped: ``electrical misses: pin u_wcache.u_prev_0.u_mem/A_DIN[2]
       not found``; the miss list escaped the brackets of a macro's bus
       pin
   * - ECO round 1, second attempt (da675f6)
     - 03:48
     -
     -
     - the same extracted figures; the design repair resized one cell
       for slew, and the hold repair after it stopped with a
       segmentation fault in ``GlobalRouter::addDirtyNet`` (from
       ``drt::TritonRoute::updateDirtyPAData``), as sizing ahead of the
       hold repair did in trial T18
   * - ECO round 1, third attempt (b59c6ce, hold repair first)
     - 04:22
     -
     -
     - the hold repair inserted two buffers and left no miss; the design
       repair after it stopped on ``RSZ-0074`` (no tree from the global
       routes of net ``_029496_``: route found to 1 of 4 pins)

The first fix, the miss list's pin lookup, stays in the flow (commit
b836d5a). The order of the ECO's repairs is R11's again (commit
ceaa38c), and the tree stage is R11's again (commit b836d5a): the tree
changes stay a trial until a run takes them through the ECO.

What R12 shows
--------------

- At the tree stage the proc tree met both own targets with margin
  (2.971 ns against 3.0, skew 0.535 ns against 0.6), the pix and fab trees
  were unchanged, and the global route closed (+0.324 ns after repair,
  fast hold -0.085 ns, against R11's -0.159 ns).
- After the detailed route, setup missed by 0.194 ns on the strip
  writer's path into the bank 2 pin registers, which R11's ECO class
  (sizing only) may or may not repair: R11's ECO took -0.101 ns to
  +0.049 ns by sizing two cells.
- The ECO session, which keeps the router's state so that it can route
  only the changed nets, stops on three different faults once it must
  both size cells and repair hold on this layout; the ECO has no form
  yet that takes R12's layout to sign-off.
