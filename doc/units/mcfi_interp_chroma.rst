mcfi_interp_chroma
==================

The chroma interpolator applies the specification's 2-tap bilinear
filter to the chroma of one output pixel a cycle. It takes rows ``y + 1``
and ``y + 2`` of the neighbourhood, window columns ``x`` to ``x + 3``, and
the frame's ``fx``, ``fy`` and ``shift`` (``wx & 1``). Each lane has two,
``u_prev_chroma`` and ``u_next_chroma``.

Sample selection
----------------

The output pixel needs the chroma kind of its own column parity. Column
``x + 1`` has that parity exactly when ``wx`` is odd, so ``c0`` is
``x + 1`` when ``shift`` is 1 and ``x`` otherwise, and the weight of the
far sample is ``q = 4 * (1 - shift) + fx`` eighths. The near sample is
column ``c0`` and the far sample column ``c0 + 2``, both inside the four
columns that the unit receives.

For ``q`` above 4 the two samples are exchanged along with their weights
``8 - q`` and ``q``. The heavier weight is then always 4 to 8 and the
lighter 0 to 4, which halves the constant products. The vertical pair is
handled the same way, with row ``y + 2`` taking weight 3 when ``fy`` is 3.

Constant products
-----------------

The weights are built as canonic signed-digit shift-adds, as in *Hardware
Implementation of Canonic Signed Digit Recoding* (IOSR Journal of VLSI and
Signal Processing, 2016), section I, "CSD Recoding".

.. list-table::
   :header-rows: 1

   * - Weight
     - CSD digits
     - Shift-add
     - Used for
   * - 1, 2, 4, 8
     - one digit
     - ``v``, ``v << 1``, ``v << 2``, ``v << 3``
     - horizontal and vertical
   * - 3
     - 10(-1)
     - ``(v << 2) - v``
     - horizontal (light) and vertical (heavy)
   * - 5
     - 101
     - ``(v << 2) + v``
     - horizontal (heavy)
   * - 6
     - 10(-1)0
     - ``(v << 3) - (v << 1)``
     - horizontal (heavy)
   * - 7
     - 100(-1)
     - ``(v << 3) - v``
     - horizontal (heavy)

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered
   * - 1
     - sample selection and horizontal products, selected by ``q``
     - per row: heavy and light products, 11 bits each
   * - 2
     - ``hc[r]`` = heavy + light
     - ``hc[1]``, ``hc[2]``, 11 bits
   * - 3
     - vertical products, selected by ``fy``
     - two products, 13 bits each
   * - 4
     - ``(vc + 16) >> 5``
     - ``chroma``, 8 bits

``vc`` is at most 8160, so the result needs no clamp. The four stages
match the luma interpolator, so the four predictions of a pixel leave
the lane together. Clock gating and valid bits are as in the luma
interpolator.
