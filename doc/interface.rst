Hornbill-TSU interface
======================

This document gives what is seen at the pins of ``hornbill_tsu`` and of the hardened partition ``tsu_port``,
and every software-visible register. Number formats, the servo rules and the pipelines behind these ports are
in the specification (Hornbill-TSU specification). All times are two's-complement or unsigned binary fixed
point in nanoseconds, and the number of fraction bits is given with each field.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_cap``
     - in
     - Capture clock, 830.08 MHz (1204.70 ps) on the base revision, 862.5 MHz (1159.42 ps) on the raised one
   * - ``clk_ahb``
     - in
     - Fabric clock for the AHB-Lite slave, 400 MHz
   * - ``clk_ref``
     - in
     - Reference clock for the reference sample, 156.25 MHz
   * - ``rst_cap_n``
     - in
     - Capture-domain reset, asynchronous, active low, at least 16 ``clk_cap`` cycles long
   * - ``rst_ahb_n``
     - in
     - Fabric-domain reset, asynchronous, active low, at least 16 ``clk_ahb`` cycles long
   * - ``rst_ref_n``
     - in
     - Reference-domain reset, asynchronous, active low, at least 16 ``clk_ref`` cycles long

The three clocks are asynchronous to each other. Each reset passes a two-stage synchronizer in its own domain.
Counting rising edges from the first one after the pin falls as edge 1, the fabric and reference domains are
cleared by edge 3 or 4, and the capture domain by edge 4 or 5. Counting from the first edge that samples the
pin high as edge 1, the fabric and reference domains leave reset at edge 2 and the capture domain at edge 3,
and the cycle after that edge is the first normal one. ``ahb_hreadyout`` rises at edge 3. The resets may be
asserted in any order and any combination. What each one does alone is given under `Resets`_.

Receive events (per port k = 0 to 3)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``p<k>_rx_valid``
     - in
     - One receive event in this ``clk_cap`` cycle. Never stalled
   * - ``p<k>_rx_pos[5:0]``
     - in
     - Byte position of the frame's timestamp point in the 64-byte bus word
   * - ``p<k>_rx_stream[6:0]``
     - in
     - Stream index, 0 to 127
   * - ``p<k>_rx_txtime[63:0]``
     - in
     - Transmit time embedded in the test frame, 48-bit ns and 16-bit fraction

An event is accepted in every cycle in which ``p<k>_rx_valid`` is 1 and the capture domain is out of reset.
Its receive time is the corrected time of that cycle at byte position ``rx_pos`` (see the specification,
Correction). The event's latency is folded into stream ``rx_stream`` of port k.

Transmit timestamps (per port k)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``p<k>_txreq_valid``
     - in
     - Transmit timestamp request in this ``clk_cap`` cycle
   * - ``p<k>_txreq_pos[5:0]``
     - in
     - Byte position of the timestamp point
   * - ``p<k>_txrsp_valid``
     - out
     - Response valid, exactly 8 cycles after the request
   * - ``p<k>_txrsp_time[63:0]``
     - out
     - Corrected transmit time, 48-bit ns and 16-bit fraction

A request in cycle n (``p<k>_txreq_valid`` sampled 1 at the rising edge that ends cycle n) gives
``p<k>_txrsp_valid`` = 1 in cycle n + 8, with the corrected time of cycle n at position ``txreq_pos``. A request
may come in every cycle. ``p<k>_txrsp_time`` is 0 in every cycle in which ``p<k>_txrsp_valid`` is 0. A request
while the capture domain is in reset, or in the 7 cycles before the reset takes effect, gives no response.

Reference sample
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ref_valid``
     - in
     - Reference sample valid, one ``clk_ref`` cycle
   * - ``ref_time[79:0]``
     - in
     - Reference time at the rising ``clk_ref`` edge that samples ``ref_valid``, 48-bit ns and 32-bit fraction

A sample is accepted when ``ref_valid`` is 1, the reference domain is out of reset and the previous accepted
sample was at least 4 ``clk_ref`` cycles earlier. A sample that comes sooner is ignored. Each accepted sample
reaches all four partitions in the same ``clk_cap`` cycle, which starts 3 to 4 capture periods after the
``clk_ref`` edge that accepted it (the synchronizer decides which).

Status
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``st_lock[3:0]``
     - out
     - Bit k: the servo of port k is locked (STATUS.LOCKED), registered in ``clk_cap``
   * - ``st_alarm[3:0]``
     - out
     - Bit k: port k is in holdover (STATUS.HOLDOVER), registered in ``clk_cap``

Both are 0 while the capture domain is in reset. They follow the partition's status with two cycles of delay.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select
   * - ``ahb_haddr[31:0]``
     - in
     - Byte address. Bits 31 to 14 are not decoded
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``ahb_hwrite``
     - in
     - Write
   * - ``ahb_hsize[2:0]``
     - in
     - Transfer size. Only 32-bit transfers (2) are accepted
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``
     - in
     - Not used. Every beat of a burst is treated as a single transfer
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - Bus ready (the previous transfer ends)
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid in the last cycle of a read that ends OKAY, otherwise 0
   * - ``ahb_hreadyout``
     - out
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1 at a rising edge of
``clk_ahb``. The slave holds ``ahb_hreadyout`` low in the data phase until the access is done. Only one
transfer is in progress at a time, and every transfer completes within 40 ``clk_ahb`` cycles of its address
phase at either capture clock frequency.

ERROR takes the usual two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then both 1. A transfer ends
in ERROR, with no effect, when:

- the size is not 32 bits, or ``ahb_haddr[1:0]`` is not 0,
- the address is not in the register map below (holes included),
- the capture domain is in reset when the transfer starts, or enters reset before the access is done.

Note that ``ahb_hreadyout`` is 0 while the fabric-domain reset is active, and for one cycle after it ends.
This differs from the usual reset value of 1. A master that keeps running while ``rst_ahb_n`` is active must
have no transfer to the block in progress when the pin falls, and must start none before ``ahb_hreadyout``
has fallen.

Register map
------------

Every register is in the capture domain and is reached through the register crossing. Reserved bits read 0
and ignore writes. A write to a read-only register has no effect and ends OKAY, except in the history windows,
where it ends in ERROR. "W1C" bits are cleared by writing 1. PORT_STATUS reads the registered status pins, so
it follows the partitions two cycles late, as the pins do.

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4854_5355
     - Block identifier
   * - 0x0004
     - SCRATCH
     - RW
     - 0
     - Free for software
   * - 0x0008
     - PORT_STATUS
     - RO
     - 0
     - [3:0] lock of ports 0 to 3, [7:4] holdover of ports 0 to 3
   * - 0x0010
     - SNAP_CMD
     - RW
     - 0
     - [6:0] stream, [9:8] port, [16] clear. A write takes a snapshot (see below); a read returns the last value written
   * - 0x0014
     - SNAP_MIN
     - RO
     - 0
     - Minimum latency of the snapshot, 2^-8 ns
   * - 0x0018
     - SNAP_MAX
     - RO
     - 0
     - Maximum latency, 2^-8 ns
   * - 0x001C
     - SNAP_SUM_LO
     - RO
     - 0
     - Latency sum [31:0], 2^-8 ns
   * - 0x0020
     - SNAP_SUM_HI
     - RO
     - 0
     - [7:0] latency sum [39:32]
   * - 0x0024
     - SNAP_COUNT
     - RO
     - 0
     - [23:0] number of events
   * - 0x0100 + 0x100 k
     - Port k registers
     -
     -
     - See the next table
   * - 0x1000 + 0x800 k
     - Port k history
     - RO
     - undefined
     - Entry e at + 8 e: low word at + 0, high word at + 4. A write ends in ERROR

.. list-table:: Port registers (offset within the port's block)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] SERVO_EN
   * - 0x04
     - NOM_LO
     - RW
     - 0x3467_6D26
     - Nominal step [31:0], 2^-32 ns
   * - 0x08
     - NOM_HI
     - RW
     - 0x01
     - [7:0] nominal step [39:32]
   * - 0x0C
     - GAIN
     - RW
     - 0x0000_140C
     - [4:0] KP, [12:8] KI (shift gains)
   * - 0x10
     - COMP
     - RW
     - 0
     - Latency compensation, signed, 2^-16 ns
   * - 0x14
     - LOCK_THRESH
     - RW
     - 0x0001_0000
     - Lock threshold on the phase error, 2^-16 ns (1 ns)
   * - 0x18
     - LOCK_COUNT
     - RW
     - 0x04
     - [7:0] samples under the threshold needed for lock
   * - 0x1C
     - JUMP_LIMIT
     - RW
     - 0x03E8_0000
     - Phase error above which an unlocked servo jumps, 2^-16 ns (1000 ns)
   * - 0x20
     - HOLD_TIMEOUT
     - RW
     - 0x0010_0000
     - Cycles without a sample before holdover
   * - 0x24
     - STATUS
     - RO, W1C
     - 0
     - [0] LOCKED, [1] HOLDOVER, [2] ACQUIRED; sticky W1C: [8] STEPPED, [9] P_SAT, [10] I_SAT, [11] STEP_SAT, [12] ENTRY_SAT, [13] ERR_SAT
   * - 0x28
     - ERR_LO
     - RO
     - 0
     - Phase error of the last accepted sample [31:0], 2^-32 ns
   * - 0x2C
     - ERR_HI
     - RO
     - 0
     - Phase error [63:32], sign-extended from 50 bits
   * - 0x30
     - STEP_LO
     - RO
     - 0x3467_6D26
     - Step in force [31:0], 2^-32 ns
   * - 0x34
     - STEP_HI
     - RO
     - 0x01
     - [7:0] step [39:32]
   * - 0x38
     - INTEG
     - RO
     - 0
     - Integral term I, signed, 2^-32 ns per cycle
   * - 0x3C
     - SAMPLES
     - RO
     - 0
     - Samples processed by the servo, wraps at 2^32
   * - 0x40
     - DROPS
     - RO
     - 0
     - Receive results dropped at a full result queue, saturates at 2^32 - 1
   * - 0x44
     - CYCLE
     - RO
     - 0
     - Cycle counter (the value in the cycle in which the read is performed)

Every other offset in a port's block (0x48 to 0xFC) ends in ERROR. Each port's history window holds 256
entries of 64 bits. Reading the low word of entry e reads the transmit-side history memory and keeps the
whole entry; reading a high word returns the high word of the entry kept by the last low-word read of that
port (0 after reset). So a pair of reads, low then high, returns one entry written at one time. An entry whose
epoch has not been written since the memory was powered up is undefined.

Snapshots
~~~~~~~~~

A write to SNAP_CMD takes the statistics of stream ``SNAP_CMD[6:0]`` of port ``SNAP_CMD[9:8]`` into SNAP_MIN to
SNAP_COUNT, and if ``SNAP_CMD[16]`` is 1 clears the stream in the same operation. The AHB write ends when the
snapshot registers hold the result. A cleared stream reads min 0xFFFF_FFFF, max 0, sum 0 and count 0, which
is also the state of every stream after the capture domain leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Receive events of one stream in consecutive cycles
     - Every event is folded in, in arrival order. No update is lost
   * - Snapshot and receive results of the same stream
     - The snapshot holds every result that entered the statistics pipe before it and none after. With clear,
       the later results fold into the cleared state
   * - History write against a correction read of the same entry
     - A timestamp taken in cycle t gets the entry of its epoch as last written at or before cycle t
   * - History readback against a write of the same entry
     - The readback returns the entry either before or after the write, never a mix. The order is free
   * - Step change inside an epoch against the epoch's first write
     - Both are writes of the same entry. The later write wins for timestamps from its cycle on
   * - AHB access against a capture-domain reset
     - An access that starts while the capture domain is in reset, or is in flight when it enters reset, ends
       in ERROR. A write in flight either took effect before the reset (and was then reset) or not at all
   * - Fabric-domain reset during an access
     - The access is abandoned with no response. A write in flight either lands completely or not at all, and
       no other register changes. A read may still be performed, so an abandoned low-word read of a history
       window may or may not replace the kept entry
   * - Two accesses
     - Never overlap. The second waits until the first is done
   * - Result queue full
     - The new receive result is dropped and DROPS counts it. Results already queued are kept

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_cap_n``
     - Every capture-domain register returns to its reset value: time, cycle counter and servo of every port,
       port and top registers, correction pipes, result queues, statistics (every stream reads as cleared),
       snapshot registers and the capture side of both crossings. Transmit requests and receive events are
       ignored while it is active. History memories keep their contents, except epoch 0's entry, which is
       written as zero while the reset is active. No reference sample is taken from a sample that crossed
       during the reset
   * - ``rst_ahb_n``
     - The AHB slave and the fabric side of the register crossing return to idle. ``ahb_hreadyout`` is low. An
       access in flight is abandoned (see above). Capture-domain state is unchanged
   * - ``rst_ref_n``
     - The reference-side sample logic returns to idle and the capture side takes no sample until a new
       ``ref_valid`` is accepted after the reset. A sample accepted in the two ``clk_ref`` cycles after the pin
       falls, before the synchronized reset acts, is taken only if it reaches the capture side's hold register
       before the capture side's copy of the reset takes effect. Capture-domain state is unchanged

The first clock cycle after each reset ends is a normal cycle: an AHB transfer, a transmit request, a receive
event or a reference sample in that cycle is handled. One exception follows from the crossing: the fabric
side sees the capture reset through its own synchronizer, so an AHB transfer to a register that starts in the
first 3 ``clk_ahb`` cycles after ``rst_cap_n`` rises may still end in ERROR. From the fourth cycle on it is
served.

LAT_CLAMP revision
------------------

The LAT_CLAMP revision is the 862.5 MHz revision with one functional change, made in metal only: a top
register that records which ports' receive latencies were clamped. Everything else, the statistics included,
is as described above. On the base and 862.5 MHz revisions offset 0x000C stays a hole and ends in ERROR.

.. list-table:: LAT_CLAMP revision, added top register
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000C
     - LAT_CLAMP
     - RO, W1C
     - 0
     - [3:0] ZERO of ports 0 to 3, [11:8] SAT of ports 0 to 3, sticky. Other bits read 0

The statistics fold each receive result's latency as v = (rxtime - txtime) >> 8, taken as a signed 64-bit
difference and clamped into 0 to 2^32 - 1 (Hornbill-TSU specification, section Top). A result of port k
whose difference is negative sets ZERO[k]. A result of port k whose difference is 2^40 or more, so that v
would be 2^32 or more, sets SAT[k]. A difference from 2^40 - 256 to 2^40 - 1 gives v = 2^32 - 1 and sets no
bit. Only receive results that reach the statistics unit set bits: a snapshot never does, and a result
dropped at a full result queue never arrives.

A bit is set no later than the cycle in which the statistics write back the result's update, so a snapshot
of the result's stream requested after the result, and any LAT_CLAMP read that starts after that snapshot
has ended, see both. A write to LAT_CLAMP clears each bit whose write data bit is 1, in the capture cycle in
which the register decode takes the write, and the access ends OKAY. Only such a write and ``rst_cap_n``
clear a bit.

.. list-table:: LAT_CLAMP revision, where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - A result sets a bit in the capture cycle in which a write of 1 clears it
     - The bit stays 1. A set wins over a clear
   * - Results of several ports, or both kinds, in one cycle
     - Every bit that any of them sets is 1
   * - Write to LAT_CLAMP while the capture domain is in reset
     - Ends in ERROR with no effect, as any access to a capture-domain register. The reset clears the
       register anyway
   * - Read of LAT_CLAMP in the first cycles after ``rst_cap_n`` rises
     - An access that starts in the first 3 ``clk_ahb`` cycles may end in ERROR, as for any register. From the
       fourth cycle on it reads 0, unless a result was clamped after the reset ended
   * - ``rst_ahb_n`` or ``rst_ref_n``
     - LAT_CLAMP is unchanged

Partition ``tsu_port``
----------------------

The partition sees only ``clk_cap``. Its inputs from the top are registered at its boundary, and its outputs
come from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk_cap``, ``rst_cap_n``
     - in
     - north
     - Clock, and the capture-domain reset already synchronized at the top (active low)
   * - ``rx_valid``, ``rx_pos[5:0]``, ``rx_stream[6:0]``, ``rx_txtime[63:0]``
     - in
     - south, east half
     - Receive event, from the block pins through buffers
   * - ``txreq_valid``, ``txreq_pos[5:0]``
     - in
     - south, west half
     - Transmit request, from the block pins through buffers
   * - ``txrsp_valid``, ``txrsp_time[63:0]``
     - out
     - south, west half
     - Transmit response, to the block pins through buffers
   * - ``ref_valid``, ``ref_time[79:0]``
     - in
     - north
     - Distributed reference sample (one cycle), with the latency compensation not yet added
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - north
     - Configuration request (one cycle)
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``
     - out
     - north
     - Configuration response (one cycle)
   * - ``res_valid``, ``res_rxtime[63:0]``, ``res_txtime[63:0]``, ``res_stream[6:0]``
     - out
     - north
     - Receive result toward the statistics
   * - ``res_ready``
     - in
     - north
     - Statistics ready
   * - ``st_lock``, ``st_alarm``
     - out
     - north
     - STATUS.LOCKED and STATUS.HOLDOVER
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - north
     - Four scan chains

Configuration bus. The top raises ``cfg_req`` for one cycle with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and
holds them until the partition answers with ``cfg_ack`` for one cycle, with ``cfg_rdata`` and ``cfg_err``. A
request is answered within 12 cycles, and the next request comes at least one cycle after ``cfg_ack``.
``cfg_addr[9]`` = 0 selects the register ``cfg_addr[5:0]`` (byte offset / 4; ``cfg_addr[8:6]`` must be 0, or
the access ends with ``cfg_err``). ``cfg_addr[9]`` = 1 reads the history: ``cfg_addr[8:1]`` is the epoch and
``cfg_addr[0]`` the high word. A history write ends with ``cfg_err``.

Result interface. A result moves in every cycle in which ``res_valid`` and ``res_ready`` are both 1.
``res_valid`` comes from a register in the partition and ``res_ready`` from a register in the statistics unit,
which the partition's queue uses without registering it again. The statistics input has room for the result
of the cycle in which it lowers ``res_ready``.
