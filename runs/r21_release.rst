R21: version 1.2 with the frame start event and fill budget mends
=================================================================

``make signoff THREADS=14`` from a clean clone of commit 4e670d7, with an
empty ``build/`` and an empty home folder, started at 09:32. The commit
holds the video output's ``frame_event`` register on ``pix_proc_rst_n``
and the fill budget that holds back one surcharge for expensive blocks
(a475acd), and the route stage's setup margin of 0.05 ns (4e670d7). The
run did not reach a routed database: the route stage stopped with a
segmentation fault in its first engineering change round, and make
deleted ``route.odb``.

Figures read from the stage logs in the build folder (slow corner,
func_120, unless named):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - After the tree
     - +0.010 (R20: +0.233)
     - +0.049 fast
     - placement parasitics
   * - Global route, before repair
     - -1.069, TNS -6.555 (R20: +0.111)
     - -0.335 fast
     - 86 slew and 53 capacitance misses
   * - Global route, after timing round 2
     - +0.465
     - +0.020 fast
     -
   * - Global route, after the stage's last route
     - -2.152 on one endpoint
     - -0.061 fast
     - design repair left 28 slew misses after 4 rounds
   * - Detailed route, extracted (ECO round 1, before the change)
     - -6.971 on one endpoint
     - +0.030 fast
     - 0 violations after 3,075 s of detailed routing; 9 slew and 2
       capacitance misses

The endpoint of the -2.152 and -6.971 ns misses was not found: the
stage's setup reports list three paths of each group and none of them
is that endpoint. The stage stopped at the first step of
``repair_all``: ``repair_design`` resized one instance, the fast hold
repair found no violation, and the incremental parasitics update at its
end stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet``, called
from ``drt::io::Writer::updateDbAccessPoints`` (``logs/route.log``). The
same function stopped trial T18 and run R9's sessions when cells were
resized ahead of a hold repair (``flow/common.tcl``, ``repair_all``).
``route_before_eco.odb`` (12:00) is kept in the build folder, outside
the tree.

Not run: the engineering change, antenna rounds, fill, GDS, views, own
checks and sign-off of R21.
