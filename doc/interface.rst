DIRC PID engine interface
=========================

This page gives what you see at the ports and registers of ``dirc_pid``. The
data formats, the lane arithmetic and the slot rules are in the plan.

Ports
-----

==============  =====  ===  =========  =====  ====================================================
port            width  dir  clock      edge   use
==============  =====  ===  =========  =====  ====================================================
``core_clk``    1      in   --         west   core clock, 120 MHz
``core_rst_n``  1      in   async      west   core reset, active low
``hit_valid``   1      in   core_clk   west   a hit word is on ``hit_data`` in this cycle
``hit_data``    48     in   core_clk   west   hit word
``trk_valid``   1      in   core_clk   west   a track descriptor is on ``trk_data`` in this cycle
``trk_data``    128    in   core_clk   west   track descriptor, open or close
``pid_valid``   1      out  core_clk   east   a PID word is on ``pid_data`` in this cycle
``pid_data``    64     out  core_clk   east   PID word
``cfg_clk``     1      in   --         south  register-port clock, 30 MHz
``cfg_rst_n``   1      in   async      south  register-port reset, active low
``reg_req``     1      in   cfg_clk    south  request, four-phase
``reg_we``      1      in   cfg_clk    south  1 for a write
``reg_addr``    16     in   cfg_clk    south  word address
``reg_wdata``   32     in   cfg_clk    south  write data
``reg_ack``     1      out  cfg_clk    south  acknowledge, four-phase
``reg_rdata``   32     out  cfg_clk    south  read data, valid while ``reg_ack`` is high
``scan_en``     1      in   --         south  scan shift enable, also the clock gates' test enable
``test_mode``   1      in   --         south  bypasses the reset synchronizers
``scan_in``     16     in   per chain  south  chain inputs (0 to 14 core_clk, 15 cfg_clk)
``scan_out``    16     out  per chain  south  chain outputs
==============  =====  ===  =========  =====  ====================================================

The hit and track buses are valid-only: there is no backpressure, and a word
is taken in every cycle in which its valid is high. The PID port is
valid-only too. In functional mode ``scan_en`` and ``test_mode`` are held low.
``pid_data`` is zero while ``pid_valid`` is low, and ``reg_rdata`` is zero
while ``reg_ack`` is low.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. Every ``reg_``
port has its own ``cfg_clk`` register next to its pin.

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` rises.
2. The port loads its holding registers from the pins and passes the request
   to the core through a synchronizer. The core performs the access in one
   core cycle and keeps its read data until the request falls.
3. The port raises ``reg_ack``. For a read, ``reg_rdata`` holds the data while
   ``reg_ack`` is high. For a write, ``reg_rdata`` is zero.
4. The host lowers ``reg_req``. The port lowers ``reg_ack`` once the core has
   seen the request fall. The host can raise the next request once
   ``reg_ack`` is low.

A transfer takes about 12 ``cfg_clk`` cycles. The exact count is not fixed,
because the request crosses between asynchronous clocks, and the host must
wait for each edge of ``reg_ack``.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No acknowledge is given while either domain is in reset, and a request is
taken only while both are out of reset.

====================================  =================================================================================================================================================================================================================================================================================================================================================================================================
case                                  outcome
====================================  =================================================================================================================================================================================================================================================================================================================================================================================================
``cfg_rst_n`` low during a transfer   ``reg_ack`` and ``reg_rdata`` go low at once. The transfer is forgotten. The core completes an access it has started, so the target holds its old value or exactly the written one. After the reset, a request is taken from the third ``cfg_clk`` edge after ``cfg_rst_n`` rises, once the core has dropped its side of the forgotten transfer. Keep ``reg_req`` low while ``cfg_rst_n`` is low.
``core_rst_n`` low with no transfer   A request that arrives waits, without an acknowledge, until the core is out of reset, and is then served normally. A request that rises before the first ``cfg_clk`` edge after ``core_rst_n`` falls can instead be taken as cut by the reset. It is then acknowledged once after the reset, with ``reg_rdata`` zero and ``aborted`` set, and is not executed.
``core_rst_n`` low during a transfer  the transfer is not executed after the reset. Once the core is out of reset, the port acknowledges the request once, with ``reg_rdata`` zero, and sets ``aborted`` in ``PORT_STATUS``. The target holds its old value or exactly the written one.
both low                              as for ``cfg_rst_n``, and the core state is reset as for ``core_rst_n``
====================================  =================================================================================================================================================================================================================================================================================================================================================================================================

After a core reset the core ignores a request until it has seen the request
low, so a request is never executed twice.

The port sees ``core_rst_n`` through a two-stage synchronizer. An acknowledge
can therefore still rise up to three ``cfg_clk`` edges after ``core_rst_n``
falls. Such an acknowledge belongs to a transfer that the core finished before
its reset, so the access took place and ``aborted`` is not set.

Register map
------------

Addresses are word addresses. Reads of an unlisted address return zero, and
writes to one are ignored. Bits outside the listed fields read as zero, and
writes to them are ignored. A write to ``TABLE_READ``, ``HIST`` or
``PORT_STATUS`` is ignored and is never refused. Registers are in the core
domain except ``PORT_STATUS``, which the port serves itself. All write-once
fields (WO) read as zero.

================  =============  ====  ==========  ============================================================================================================================
address           name           type  reset       fields
================  =============  ====  ==========  ============================================================================================================================
0x0000            STATUS         RW    0x1         [0] idle (RO). [1] refused, set by a refused access, cleared by writing 1. [2] command held (RO).
0x0001            COMMAND        WO    --          [3:0] slot to close. Accepted while busy.
0x0004            OPEN_REFUSED   RO    0           [15:0] refused opens, saturating. A write subtracts, see below.
0x0005            HIT_REFUSED    RO    0           [15:0] refused hits, saturating. A write subtracts, see below.
0x0006            CLOSE_REFUSED  RO    0           [15:0] refused closes, and commands refused when they take effect, saturating. A write subtracts, see below.
0x0008 + h        DROPPED        RO    0           [15:0] increments of hypothesis h dropped for a full queue, saturating. A write subtracts, see below.
0x0010 + h        TIME_WINDOW    RW    0x7FFF8000  [15:0] lo, [31:16] hi, signed, for hypothesis h. Idle only.
0x0014 + h        BIN_WINDOW     RW    0x3F00      [5:0] first bin, [13:8] last bin of hypothesis h. Idle only.
0x0018            BIN_SCALE      RW    0           [2:0] shift of the bin index. Idle only.
0x0020            TABLE_STAGE    RW    0           [31:0] low half of the next table word. Kept after a TABLE write.
0x0021            TABLE_READ     RO    0           [31:0] high half of the last table word read
0x1000 + a*512+p  TABLE          RW    --          word p of table a. Idle only.
0x4000 + h*512    HIST           RO    --          word s*32+w of hypothesis h (bins 2w and 2w+1 of slot s). Idle only.
+ s*32 + w
0xFFFF            PORT_STATUS    RO    0           [0] aborted, set when a transfer is ended by a core reset, and held until PORT_STATUS is read or ``cfg_rst_n`` is asserted.
================  =============  ====  ==========  ============================================================================================================================

Here *h* is the hypothesis (0 e, 1 pi, 2 K, 3 p), *a* the table (0 to 3), *p*
the pixel (0 to 511), *s* the slot and *w* the word within the slot (0 to 31).
A hypothesis is any of the four, so ``DROPPED`` spans 0x0008 to 0x000B.

Counters saturate at 65,535. From release 1.3, a write to a counter subtracts
the written value [15:0] from the count, floored at zero, and the events of the
same cycle are then added, saturating as before. Bits [31:16] of the written
value are ignored. Writing back the value just read therefore loses no event,
and writing 0xFFFF empties the counter but for the events of that cycle. In
release 1.2 and earlier a write of any value clears the counter, and the
events of that cycle are lost. Either way the write is accepted whether or not
the engine is idle.

Table access
~~~~~~~~~~~~

A table word is written in two transfers. Write the low half to
``TABLE_STAGE``, then write the high half to the word's ``TABLE`` address. The
second write puts both halves into the SRAM in one cycle. It is accepted only
while the engine is idle, and a refused one writes neither half. A write to
``TABLE_STAGE`` is always accepted. A read of a ``TABLE`` address returns the
low half and copies the high half to ``TABLE_READ``.

Histogram readback
~~~~~~~~~~~~~~~~~~

A read of a ``HIST`` address returns the word with bin 2w in [15:0] and bin
2w+1 in [31:16]. A word that has not been written since its slot was opened
reads as zero. Readback is accepted only while the engine is idle, so it never
meets a bank update. A slot number of ``SLOTS`` or more reads as zero and is
never refused, even while the engine is busy.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================================  ========================================================================================================================
requests                                              outcome
====================================================  ========================================================================================================================
hit and close of one slot in one cycle                the hit is accepted and counted in the closing track
hit and open of one slot in one cycle                 the hit is refused and counted in ``HIT_REFUSED``
track-bus close and close-slot command in one cycle   the track-bus close takes effect. The command is held and takes effect in the next cycle with no close on the track bus.
open and close-slot command of one slot in one cycle  the open is refused and sets ``reopen``, and the command closes the slot
configuration write and open in one cycle             the write is accepted and applies to the new track
table write and table read by a hit                   cannot meet: writes are accepted only while idle, and no hit is accepted then
histogram readback and bank update                    cannot meet: readback is accepted only while idle
increment merge and the entry being retired           the retiring entry takes no merge, and the increment merges into a later entry or creates one
two increments for one word in one cycle              taken in lane order. The second merges into the entry that the first made or found.
write to a counter and an event in one cycle          from release 1.3 the written value is subtracted, floored at zero, and the event is added. In release 1.2 and earlier the counter clears, and the event is lost.
====================================================  ========================================================================================================================
