mcfi_window_cache
=================

The window cache is the four two-port macros of the fetch engine and their
read capture registers. Each frame owns two macros, and macro ``m`` of a
frame holds the pixel pairs ``q`` with ``q mod 2 = m``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port A (fill)
     - Port B (read)
     - Read data
   * - ``u_prev_0``
     - ``fill_write[0]``, ``fill_addr[8:0]``, ``fill_data[31:0]``
     - ``read_enable[0]``, ``read_addr[8:0]``
     - ``read_data_prev[31:0]``
   * - ``u_prev_1``
     - ``fill_write[1]``, ``fill_addr[17:9]``, ``fill_data[63:32]``
     - ``read_enable[0]``, ``read_addr[17:9]``
     - ``read_data_prev[63:32]``
   * - ``u_next_0``
     - ``fill_write[2]``, ``fill_addr[26:18]``, ``fill_data[95:64]``
     - ``read_enable[1]``, ``read_addr[26:18]``
     - ``read_data_next[31:0]``
   * - ``u_next_1``
     - ``fill_write[3]``, ``fill_addr[35:27]``, ``fill_data[127:96]``
     - ``read_enable[1]``, ``read_addr[35:27]``
     - ``read_data_next[63:32]``

Word ``entry * 8 + row * 4 + (q >> 1)`` holds pair ``q`` of row ``row``
of the tile in ``entry``, with the lower pixel in bits 15:0.

The fetch engine registers every address and enable, the macro takes
them at the next edge, and its output goes straight into the capture
registers at the edge after. Read data is therefore in
``read_data_prev`` and ``read_data_next`` two cycles after the address
register.

The macro's clock-to-output is about 6.5 ns of the 8.333 ns period, so
the capture registers have no logic in front of them and must be placed
in the channel at the macro's pins. They load in every cycle and need
neither an enable nor a reset. The fetch engine never reads a word in
the cycle that it writes it, so the order of the two ports is free.
