mcfi_interp_luma
================

The luma interpolator applies the specification's 4-tap filter to one
4x4 neighbourhood a cycle: horizontally on each row with ``fx``, then
vertically on the four row sums with ``fy``, then rounds, shifts by 12 and
clamps to 0..255. Each lane has two, ``u_prev_luma`` and ``u_next_luma``.
The arithmetic is exact, so the result matches the formula bit for bit.

Constant products
-----------------

Every tap is a constant multiplier built from the canonic signed-digit
form of its coefficient, as in *Hardware Implementation of Canonic Signed
Digit Recoding* (IOSR Journal of VLSI and Signal Processing, 2016),
section I, "CSD Recoding". No two adjacent digits are nonzero, so the
number of added terms is minimal.

.. list-table::
   :header-rows: 1

   * - Coefficient
     - CSD digits
     - Shift-add
     - Adders
   * - 2
     - 10
     - ``v << 1``
     - 0
   * - 4
     - 100
     - ``v << 2``
     - 0
   * - 16
     - 10000
     - ``v << 4``
     - 0
   * - 36
     - 100100
     - ``(v << 5) + (v << 2)``
     - 1
   * - 54
     - 100(-1)0(-1)0
     - ``(v << 6) - (v << 3) - (v << 1)``
     - 2
   * - 64
     - 1000000
     - ``v << 6``
     - 0

The negative taps (-4 and -2) are subtracted as their positive products.
A multiplier whose coefficient depends on the fraction is a multiplexer of
these products, selected by ``fx`` for the rows and by ``fy`` for the
column of row sums. Only one of the two middle taps can be 54 at a time
(tap 1 for fraction 1, tap 2 for fraction 3), so one 54 multiplier is
fed by a 2:1 multiplexer of the two middle inputs and serves both.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered
   * - 1
     - row products, selected by ``fx``
     - per row: left (14 bits), right (14), outer taps summed (11)
   * - 2
     - row sums ``h[r] = left + right - outer``
     - ``h[0..3]``, 16 bits signed
   * - 3
     - column products, selected by ``fy``
     - top (22 bits), bottom (22), outer taps summed (19)
   * - 4
     - ``v = top + bottom - outer``, ``(v + 2048) >> 12``, clamp
     - ``luma``, 8 bits

The row sums lie in -2040..18360 and ``v`` in -293760..1338240, so 16
and 22 bits hold them without overflow. ``fy`` travels with the data
to stage 3.

Every stage register is clocked through its own ``mcfi_clock_gate``
(``g_stage_gate[k].u_gate``) with the enable ``advance`` and the valid
bit of the stage before. The valid bits are the only registers with a
reset. The unit has no output valid, because the blender carries the
group's position alongside the lanes.
