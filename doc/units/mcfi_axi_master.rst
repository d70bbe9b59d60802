mcfi_axi_master
===============

The AXI master carries the fetch engine's reads from proc_clk to the
AXI4 read port on fab_clk and brings the read data back. Requests cross
in the AR FIFO and beats in the R FIFO, both ``mcfi_async_fifo``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Width x depth
     - Write side
     - Read side
   * - ``u_ar_fifo``
     - 31 x 4 (``{ar_id, ar_addr[31:5]}``)
     - proc, ``proc_rst_n``
     - fab, ``fab_proc_rst_n``
   * - ``u_r_fifo``
     - 133 x 16 (``{rid, rlast, rdata}``)
     - fab, ``fab_proc_rst_n``
     - proc, ``proc_rst_n``

On the proc side ``ar_ready`` is the FIFO's registered not-full, and
``r_id``, ``r_last`` and ``r_data`` are the head word while ``r_valid``
is 1. In ``mcfi``, ``proc_rst_n`` is ``proc_fab_rst_n``.

Read address
------------

The AR register drives ``m_axi_arvalid``, ``m_axi_araddr`` (bits 4:0
zero) and ``m_axi_arid``. It loads the FIFO head when it is free, that is
when ``m_axi_arvalid`` is 0 or ``m_axi_arready`` is 1, so ``arready``
reaches the register's load enable and the FIFO pop. This is the one port
input with logic before its register, and it has about 3.5 ns of the
4.7 ns. The payload holds until ``arready``. The other AR outputs are
constants: ``arlen`` 1, ``arsize`` 4, ``arburst`` INCR, ``arcache`` 0011
and ``arprot`` 0.

A request is held in the FIFO while its ID still has a read in flight,
either counted or in the AR register. In normal operation this never
happens, because the fetch engine frees an ID only after its last beat is
written. After a proc reset it holds a new read until the old reads of
the same ID are complete, so no two outstanding reads ever have the same
ID at the port.

Read data
---------

``m_axi_r*`` go straight into the pin register, which loads in every cycle
with ``m_axi_rready`` set. ``m_axi_rready`` is itself a register, so a beat
can arrive while the pin register still holds one that the FIFO did not
take. That beat moves to a hold register, and ``m_axi_rready`` falls when
both are full. The hold register is older, so it is the head when it is
valid. The head leaves in one cycle, to the FIFO or dropped, which keeps
the port at one beat a cycle.

Stale beats
-----------

The fab side counts the outstanding beats of each ID: two when a read is
accepted at the port and minus one when a beat leaves the head. While
``fab_proc_in_reset`` is 1, each ID's stale count follows its outstanding
count, so every read in flight, including one accepted during the reset,
becomes stale. A request that was waiting in the AR register through the
reset is marked, and adds two stale beats when it is accepted later. After
the reset a head beat whose ID has a nonzero stale count is dropped and
the count falls by one. Beats of one ID return in order, so the dropped
beats are exactly those of the old reads.

Both counts are two bits, because an ID has at most one read in flight.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
   * - ``fab_rst_n``
     - AR register and its stale mark, pin and hold valid bits,
       ``m_axi_rready``, outstanding and stale counts
   * - ``fab_proc_rst_n``
     - fab sides of both FIFOs
   * - ``proc_rst_n``
     - proc sides of both FIFOs

A proc reset alone leaves the AR register, the counts and the pin and hold
registers running, so reads already accepted complete at the port and
their beats are dropped. ``fab_proc_rst_n`` asserts two fab_clk edges after
``fab_proc_in_reset`` rises, and while that level is 1 the AR register
takes no request from the FIFO, so it never loads from a FIFO word or
valid bit that is being cleared. A request that waits for ``arready`` is
kept. On the proc side, ``r_valid`` and the R FIFO read are held while
``proc_fab_in_reset`` is 1. While ``fab_rst_n`` is asserted,
``m_axi_arvalid``, ``m_axi_rready`` and ``axi_error`` are 0.

``axi_error`` is set by a beat taken at the pins with ``m_axi_rresp[1]``
high (SLVERR or DECERR) and is cleared only by ``fab_rst_n``. It reads the
pins, not the pin register, so it needs no ID and no stale count, and a
proc reset leaves it as it is. ``m_axi_rresp[0]`` is not used.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Register
     - Enable
   * - ``u_address_gate``
     - AR address and ID
     - a request is loaded
   * - ``u_pin_gate``
     - R pin register
     - ``m_axi_rready``
   * - ``u_hold_gate``
     - R hold register
     - the pin register's beat must wait
