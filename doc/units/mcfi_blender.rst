mcfi_blender
============

The blender combines the previous and next predictions of every lane as
the specification's "Blending" gives, packs eight pixels of a block row
into an element and offers it on ``elem_valid``. It also owns the
datapath stall.

Block weights
-------------

Everything in the blend that does not depend on the pixel is worked out
once per block, when the block's first group leaves the aligner, and
kept in one of two entries chosen by block parity.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Bits
   * - ``vconf``
     - confidence of the block's vector
     - 4
   * - ``gain``
     - ``g``
     - 9
   * - ``nearer``
     - ``wn = 64``, that is ``wp >= 32``
     - 1
   * - ``slope``
     - ``wp - wn``, -32..31
     - 7, signed
   * - ``fallback``
     - ``wf``
     - 7
   * - ``complement``
     - ``256 - g``
     - 9
   * - offset
     - ``(256 - g) * wf``, one cycle later
     - 15

``wp = (ph + 2) >> 2``. One multiplier makes the offset for whichever
entry was written in the cycle before. Two entries are enough, because
a block occupies the aligner for at least 24 groups and the longest read
of an entry, at stage 4, comes 8 groups after the aligner.

Per-pixel pipeline
------------------

The formulas are regrouped so that each step has one multiplier:

- ``wm = (16 * wn + rel * (wp - wn) + 8) >> 4``;
- ``w = (g * wm + (256 - g) * wf + 128) >> 8``;
- luma ``= Py + ((w * (Ny - Py) + 32) >> 6)``, chroma alike.

These equal the specification's forms exactly, since the terms that move
out of the shifts are multiples of the divisor.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered
   * - 1
     - ``Ny - Py``, ``Nc - Pc``, ``d``, ``rel``
     - ``Py``, ``Pc``, both differences, ``rel``
   * - 2
     - ``wm``
     - ``wm`` and the carried values
   * - 3
     - ``g * wm``
     - product, 15 bits
   * - 4
     - add the offset and 128, shift by 8
     - ``w``
   * - 5
     - ``w * (Ny - Py)``, ``w * (Nc - Pc)``
     - two signed products
   * - 6
     - round, shift by 6, add ``Py`` and ``Pc``
     - the pixel, in its element slot

The group's parity, index, row-end flag and tag travel beside the lanes
in a chain of registers, four stages for the interpolators and five for
the blender, so the blender needs no valid signal from the lanes. The
interpolator latency is the parameter ``LANE_LATENCY``, set to 4 by
``mcfi_datapath``.

Element packer
--------------

Pixel ``x`` of a row comes from lane ``x mod LANES`` in group
``x / LANES``, so each of the eight 16-bit slots of the assembly register
is written by one lane only, through its own clock gate. The group with
the row-end flag completes the row. The row then moves to the output
register, which drives ``elem_data``, ``elem_tag`` and ``elem_valid``,
as soon as that register is empty or being taken.

Stall
-----

``hold`` is set when, after the current edge, the assembly register will
hold a complete row and the output register will still hold an element.
Both are known before the edge, so ``hold`` is a register and
``advance = ~hold`` leaves a flop for every clock gate of the datapath.
A complete row waits in the assembly register while the output register
waits for ``elem_ready``. Nothing is written into the assembly register
while ``hold`` is 1, so no pixel is lost or sent twice. With
``elem_ready`` held at 1 the stall never rises.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Register
     - Enable
   * - ``g_entry[e].u_entry_gate``
     - block weights, entry ``e``
     - first group of a block with parity ``e``
   * - ``g_entry[e].u_offset_gate``
     - offset, entry ``e``
     - entry ``e`` written in the cycle before
   * - ``g_stage_gate[k].u_gate``
     - per-pixel stage ``k + 1``, all lanes
     - ``advance`` and the valid bit of the stage before
   * - ``g_slot[i].u_gate``
     - assembly slot ``i``
     - a valid group that contains pixel ``i``
   * - ``u_output_gate``
     - output register
     - a complete row moves in
