Equuleus-STAP interface
=======================

This document gives what is seen at the ports and registers of ``stap``, fully
enough to verify the block from. The processing itself is specified in
``doc/plan.rst``.

All ports are synchronous to the rising edge of ``core_clk``. An input is
*taken* at the rising edge at which it is sampled; an output register is
*loaded* at a rising edge and drives its port until the next load.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``core_clk``
     - 1
     - in
     - north
     - the only clock, 137.5 MHz in function, 25 MHz in scan shift
   * - ``core_rst_n``
     - 1
     - in
     - north
     - reset, active low, asynchronous assertion
   * - ``smp_valid``
     - 1
     - in
     - north
     - a sample of all four elements is on ``smp_i`` and ``smp_q``
   * - ``smp_i``, ``smp_q``
     - 48
     - in
     - north
     - element e in bits 12e+11:12e, signed
   * - ``out_valid``
     - 1
     - out
     - south
     - one-cycle pulse per output
   * - ``out_i``, ``out_q``
     - 16
     - out
     - south
     - combined output, signed, 2 fraction bits
   * - ``out_blank``
     - 1
     - out
     - south
     - a sample in the output's tap window was blanked
   * - ``cfg_in_data``
     - 8
     - in
     - west
     - configuration chain byte
   * - ``cfg_in_start``, ``cfg_in_valid``
     - 1
     - in
     - west
     - first byte of a packet; byte present
   * - ``cfg_out_data``, ``cfg_out_start``, ``cfg_out_valid``
     - 8, 1, 1
     - out
     - east
     - the chain, one cycle later
   * - ``cfg_id``
     - 4
     - in
     - north
     - instance ID strap, static
   * - ``epoch_in``
     - 32
     - in
     - west
     - sample-epoch bus
   * - ``epoch_out``
     - 32
     - out
     - east
     - ``epoch_in``, one cycle later
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - north
     - scan shift enable; test mode (reset synchronizer bypass)
   * - ``scan_in``
     - 8
     - in
     - north
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - scan chain outputs

In function ``scan_en`` and ``test_mode`` are held low. The scan chains are
stitched in the layout, so the RTL drives ``scan_out`` low and leaves
``scan_in`` unread.

Reset
-----

``core_rst_n`` low resets every register of the block at once. Its release
passes a two-flop synchronizer. Let R be the first rising edge at which
``core_rst_n`` is sampled high. The block leaves reset at edge R + 1, and the
first edge that takes a sample, a chain byte or an epoch word is R + 2. Before
that edge:

- ``smp_valid`` is ignored and does not set STATUS bit 0;
- chain bytes are dropped and not forwarded; a packet whose start byte came
  before R + 2 is dropped whole, its later bytes included;
- ``epoch_out``, ``cfg_out_*``, ``out_*`` and ``scan_out`` are low.

A reset in mid-traffic discards every sample, output and packet in flight. An
output or forwarded byte that would have been loaded at or after the first edge
of the reset is not presented.
After it the block starts as from power-up: sample numbering restarts at 0,
weights and settings return to their reset values and every element fills
again. With ``test_mode`` high the synchronizer is bypassed and the reset
follows ``core_rst_n`` directly.

Samples
-------

A sample is taken at edge t when ``smp_valid`` is high at t, the block is out
of reset, and no sample was taken at edges t-5 to t-1. A ``smp_valid`` that
comes earlier is ignored and sets STATUS bit 0. Samples may come with any gap
of six cycles or more.

Outputs
-------

For the sample taken at edge t(n) the output register is loaded at edge
t(n) + D with ``out_valid`` = 1 and the values of output n, where D = 10 for
TAPS 3 and 4 and D = 16 for TAPS 2. ``out_valid`` returns to 0 at the next
edge; ``out_i``, ``out_q`` and ``out_blank`` hold their values until the next
output. Every taken sample produces exactly one output, in order, also while
elements fill.

The latency that the correlators see is that of the reference tap, tap
c0 = floor((TAPS-1)/2) of element 0 (tap 0 in the TAPS 2 build), which stays at
1.0 while the solver adapts the other taps. Output n carries x(n - L - c0) in that tap. With a
regular stream of one sample every six cycles that sample was taken
6(L + c0) cycles before x(n), so a sample taken at edge t is in the output
register from edge t + 6L + K, with K = D + 6 c0 = 16 for every TAPS value
and setting. An observer that samples the ports at rising edges sees
``smp_valid`` of sample n at t(n) and ``out_valid`` of output n at
t(n) + D + 1.

Configuration chain
-------------------

Bytes travel on ``cfg_in_data`` with ``cfg_in_valid`` high; gaps between bytes
are allowed. A packet is four bytes, the first marked by ``cfg_in_start``:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0 (start)
     - bits 7:4 instance ID, bits 3:0 operation (1 write, 2 read)
   * - 1
     - register address
   * - 2
     - data bits 15:8
   * - 3
     - data bits 7:0

Every byte taken at edge t is loaded into ``cfg_out_*`` at the same edge, so
it leaves one cycle after it arrived. ``cfg_out_valid`` is low in the cycles in
which no byte is forwarded.

- A write whose ID equals ``cfg_id``, or is 15, is executed once its byte 3 is
  taken. It is forwarded unchanged.
- A read whose ID equals ``cfg_id`` (and is not 15) is executed: bytes 2 and 3
  leave with the register's bits 15:8 and 7:0 in place of the data bytes. A
  read to ID 15 or to another ID is forwarded unchanged.
- Other operations and IDs are forwarded and not executed.
- A packet cut short by a new start is not executed; the new packet is
  processed normally. Bytes after byte 3 and before the next start are
  forwarded and ignored.

Timing of a write
  With byte 3 taken at edge t, the register holds the new value from edge
  t + 2. The new value applies to every sample taken at edge t + 2 or later
  (slot settings are copied at each slot's first edge), and a read whose byte 2
  is taken at edge t + 3 or later returns it. A read packet that follows a write
  packet always sees it.

Timing of a read
  With byte 2 taken at edge t, the value returned is the register's value
  during the cycle before edge t, that is after edge t - 1. Bytes 2 and 3
  carry the same snapshot.

Registers
---------

All registers are 16 bits wide. Unused bits read 0, and unlisted addresses
read 0 and ignore writes. Writes to read-only registers are ignored unless
stated.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - INFO
     - RO
     - 0x5A00 + TAPS
     - 15:8 block code 0x5A, 2:0 TAPS
   * - 0x01
     - CONTROL
     - RW
     - 0x0001
     - 0 solver enable
   * - 0x02
     - ELEM_EN
     - RW
     - 0x000F
     - 3:0 element enables
   * - 0x03
     - LOOKAHEAD
     - RW
     - 0x0080
     - 7:0 L; a value below 32 is stored as 32
   * - 0x04
     - PRE_GUARD
     - RW
     - 0x0008
     - 7:0 pre-guard in samples
   * - 0x05
     - MU_SHIFT
     - RW
     - 0x0004
     - 3:0 step exponent
   * - 0x06
     - STATUS
     - RO, write 1 to clear bits 1:0
     - 0x00F0
     - 0 early ``smp_valid`` seen, 1 write that disabled element 0 seen,
       7:4 element e filling
   * - 0x07
     - SAMPLE_COUNT
     - RO
     - 0
     - number of samples taken since reset, modulo 65536

.. list-table:: Element registers, base B = 0x10 * (e + 1)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - B + 0
     - THRESH
     - RW
     - 0x0080
     - 7:0 threshold T, 4 fraction bits (8.0)
   * - B + 1
     - POST_GUARD
     - RW
     - 0x0004
     - 7:0 samples blanked after the last detection
   * - B + 2
     - FREEZE_GUARD
     - RW
     - 0x0010
     - 7:0 samples frozen after the last detection
   * - B + 3
     - FLOOR_SHIFT
     - RW
     - 0x0005
     - 2:0 floor shift less one
   * - B + 4
     - PULSE_COUNT
     - RO, any write clears
     - 0
     - pulses detected, saturating at 65535
   * - B + 5
     - FLOOR_HI
     - RO
     - 0
     - floor bits 31:16
   * - B + 6
     - FLOOR_LO
     - RO
     - 0
     - floor bits 15:0

.. list-table:: Weights
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x80 + 0x10 * e + 2k
     - WEIGHT_I
     - RO
     - weight of element e, tap k, real part
   * - 0x80 + 0x10 * e + 2k + 1
     - WEIGHT_Q
     - RO
     - imaginary part

The block is built with TAPS = 2, so it holds eight complex weights, taps 0
and 1 of each element, and taps k >= 2 read 0. After reset the weights are zero
except the reference tap of element 0 (tap floor((TAPS-1)/2), tap 0 at TAPS 2),
which reads 16384 and 0. INFO reads 0x5A02.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of ELEM_EN with bit 0 clear
     - the whole write is ignored and STATUS bit 1 is set
   * - STATUS: a write of 1 to a bit and a new event at the same edge
     - the bit stays set
   * - PULSE_COUNT: a write and a new pulse at the same edge
     - the count becomes 0
   * - A read of a register at the edge where the block changes it
     - the value before the change (the snapshot rule above)
   * - A setting written in mid-slot
     - takes effect at the first slot whose sample is taken at t + 2 or later
   * - A write of LOOKAHEAD (any value, also unchanged)
     - every element's fill counter is cleared at that slot
   * - An element enabled (0 to 1)
     - its fill counter is cleared at that slot
   * - The mask write of sample n - 1 and the look-ahead read of sample n
     - the write comes first (edge t(n-1) + 6 is no later than t(n) + 2)
   * - Reset with a packet in flight
     - the packet is dropped; later bytes without a start are not forwarded
   * - A sample taken while an earlier output is in flight
     - both proceed; outputs leave in order

When the block changes what a read returns:

.. list-table::
   :header-rows: 1

   * - Register
     - Changes at edge
   * - WEIGHT_I, WEIGHT_Q
     - t(m + 4) + 5 for the update from sample m
   * - FLOOR_HI, FLOOR_LO
     - t(n) + 6
   * - PULSE_COUNT
     - t(n) + 5
   * - SAMPLE_COUNT, STATUS bits 7:4
     - t(n) + 1
   * - STATUS bit 0
     - the edge after the ignored ``smp_valid`` was sampled
   * - STATUS bit 1
     - t + 2 for the write with byte 3 taken at t

Epoch
-----

``epoch_out`` is loaded with ``epoch_in`` at every edge from R + 2 on.
