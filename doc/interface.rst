Equuleus-STAP interface
=======================

This document gives what is seen at the ports and registers of ``stap``, fully
enough to verify the block from. The processing itself is specified in
``doc/plan.rst``.

All ports but the assertion of ``core_rst_n`` are synchronous to the rising
edge of ``core_clk``. An input is
*taken* at the rising edge at which it is sampled; an output register is
*loaded* at a rising edge and drives its port until the next load.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Side
     - Description
   * - ``core_clk``
     - 1
     - in
     - north
     - the only clock, 165 MHz in function (137.5 MHz in releases 1.x), 25 MHz
       in scan shift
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
``scan_in`` unread, while in the netlist ``scan_out[c]`` follows the last flop
of chain c. Outside reset ``scan_out`` therefore has no function value to
check.

``smp_i`` and ``smp_q`` are read only at an edge that takes a sample, and
``cfg_in_start`` and ``cfg_in_data`` only with ``cfg_in_valid`` high, so they
may carry any value at other edges. ``cfg_id`` must be held still outside
reset. Samples, chain bytes and epoch words use separate ports and may arrive
at the same edge in any combination.

Reset
-----

``core_rst_n`` low clears every register of the block at once, without a
clock edge. Its release passes a two-flop synchronizer. Let E be the first
rising edge with ``core_rst_n`` low and R the first rising edge after it
rises, the first that samples it high. A release within the setup and hold
window of an edge makes R that edge or the next. The block leaves reset at
edge R + 1, and the first edge that takes a sample, a chain byte or an epoch
word is R + 2. Before that edge:

- ``smp_valid`` is ignored. It does not set STATUS bit 0 and does not count
  towards the six-edge spacing, so a sample at R + 2 is taken after one at
  R + 1.
- Chain bytes are dropped, neither parsed nor forwarded.
- ``epoch_in`` is not loaded.
- ``out_*``, ``cfg_out_*``, ``epoch_out`` and ``scan_out`` are low. An
  observer that samples the ports at rising edges sees them low at every edge
  from E to R + 2. The first value loaded after the reset is seen at R + 3.

From R + 2 on, a non-start byte is dropped until the first start byte has
been taken, so a packet whose start byte came before R + 2 is dropped whole
and its later bytes are not forwarded. A start byte at R + 2 is taken and
forwarded.

A reset in mid-traffic discards every sample, output, packet and register
write in flight. Outputs and forwarded bytes loaded at edge E - 1 or later
are cleared when ``core_rst_n`` falls, so an observer sees only those loaded
up to edge E - 2. After the reset the block starts as from power-up. Sample
numbering restarts at 0, every register and weight returns to its reset value,
the six-edge spacing restarts (a sample at R + 2 is taken whatever came before
the reset) and every element fills again.

With ``test_mode`` high the synchronizer is bypassed and the block leaves
reset as ``core_rst_n`` rises, so R itself is the first edge that takes a
sample, a byte or an epoch word. This applies in scan test only. The
testbench holds ``test_mode`` low, and ``make reset-x`` checks the first
epoch word taken after a release with ``test_mode`` low and high, on the RTL
and on the synthesized netlist.

Samples
-------

A sample is taken at edge t when ``smp_valid`` is high at t, t is R + 2 or
later, and no sample was taken at edges t-5 to t-1. A ``smp_valid`` that
comes earlier is ignored and sets STATUS bit 0. An ignored ``smp_valid`` does
not restart the count, so with ``smp_valid`` held high a sample is taken at
every sixth edge and each edge between them sets STATUS bit 0. Samples may
come with any gap of six cycles or more.

Outputs
-------

For the sample taken at edge t(n) the output register is loaded at edge
t(n) + D with ``out_valid`` = 1 and the values of output n, where D = 10 for
TAPS 3 and 4 and D = 16 for TAPS 2. ``out_valid`` returns to 0 at the next
edge; ``out_i``, ``out_q`` and ``out_blank`` hold their values until the next
output. Every taken sample produces exactly one output, in order, also while
elements fill. After reset ``out_i``, ``out_q`` and ``out_blank`` are 0 until
the first output.

The latency that the correlators see is that of the reference tap, tap
c0 = floor((TAPS-1)/2) of element 0 (tap 0 in the TAPS 2 build), which stays
at 1.0 while the solver adapts the other taps. Output n carries x(n - L - c0)
in that tap. With a regular stream of one sample every six cycles that sample
was taken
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
it leaves one cycle after it arrived. The only bytes not forwarded are those
dropped after a reset (see Reset). ``cfg_out_valid`` is low in the cycles in
which no byte is forwarded, and ``cfg_out_start`` is high only with a
forwarded start byte. Bytes 0 and 1 always leave unchanged.

- A write whose ID equals ``cfg_id``, or is 15, is executed once its byte 3 is
  taken. It is forwarded unchanged.
- A read whose ID equals ``cfg_id`` (and is not 15) is executed: bytes 2 and 3
  leave with the register's bits 15:8 and 7:0 in place of the data bytes. A
  read to ID 15 or to another ID is forwarded unchanged.
- Other operations and IDs are forwarded and not executed.
- A packet cut short by a new start is not executed, and the new packet is
  processed normally. A read cut short after byte 2 has already sent the
  register's bits 15:8 in byte 2.
- Bytes after byte 3 and before the next start are forwarded unchanged and
  ignored.

Timing of a write
  With byte 3 taken at edge t, the register holds the new value from edge
  t + 2. The new value applies to every sample taken at edge t + 2 or later
  (slot settings are copied at each slot's first edge), and a read whose byte 2
  is taken at edge t + 3 or later returns it. A read packet that follows a write
  packet always sees it. Each write needs a packet of four bytes, so two
  writes reach their registers at least four edges apart.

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

The table gives the outcome wherever two requests, or a request and the
block's own update, meet on one register or resource. t is the edge that
takes byte 3 of a write, t(n) the edge that takes sample n.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A setting written while samples arrive
     - takes effect at the first slot whose sample is taken at t + 2 or later.
       With byte 3 at t(n) - 1 the register changes at the slot's first edge,
       and slot n still uses the old value.
   * - A read and a write of the same register
     - a read whose byte 2 is taken at t + 2 or earlier returns the old value
       and one at t + 3 or later the new value, so a read packet after a
       write packet sees it. The chain carries one packet at a time, so the
       order is that of the packets.
   * - A read of a register at the edge where the block changes it
     - the value before the change (the snapshot rule above)
   * - A write of ELEM_EN with bit 0 clear
     - the whole write is ignored and STATUS bit 1 is set
   * - STATUS: a write of 1 to a bit and a new event at the same edge
     - the bit stays set
   * - PULSE_COUNT: a write and a new pulse at the same edge
     - the count becomes 0
   * - A write to INFO, SAMPLE_COUNT, FLOOR_HI, FLOOR_LO, a weight or an
       unlisted address
     - ignored
   * - A write to an element register while the element is disabled
     - kept, and used by the element from its enable on
   * - A write of LOOKAHEAD (any value, also unchanged)
     - every element's fill counter is cleared at that slot, c. Release 1.2
       also clears every pre-guard counter and fills slots c to c + L - 1, so
       with no detection near the first output with ``out_blank`` clear is
       c + L + TAPS - 1 (c + L + 2 TAPS - 2 in release 1.1)
   * - An element enabled (0 to 1)
     - its fill counter is cleared at that slot, c, and release 1.2 clears its
       pre-guard counter and ends its fill as for a LOOKAHEAD write. After a
       reset or its first enable its floor is zero, so sample c is a
       detection, and the first output with ``out_blank`` clear is
       c + L + POST_GUARD + TAPS unless a later sample is detected too
   * - A detection at sample m, 1 to Pe - 1 samples after a clear in slot c
     - release 1.2 blanks every output that carries a sample from c to m.
       Release 1.1 ignores the look-ahead while the element fills, so no
       sample before m is blanked by the pre-guard
   * - A write of LOOKAHEAD and an enable that reach the same slot
     - one clear of the counters, as for either alone
   * - An element disabled and enabled again by two writes that both reach
       ELEM_EN between two slots' first edges
     - no slot sees the element disabled, so it is not enabled again and its
       fill counter is not cleared
   * - The solver or an element disabled in any slot from m to m + 4 of the
       update from sample m
     - the update is dropped for every element (solver) or for that element,
       because a commit needs both enabled in every one of those slots
       (``doc/plan.rst``, Solver)
   * - The stream stops with an update pending
     - the weights hold until sample m + 4 is taken, and change at
       t(m + 4) + 5
   * - A ``smp_valid`` fewer than six edges after a take
     - ignored, and STATUS bit 0 is set at the next edge. The spacing still
       counts from the take.
   * - ``smp_valid`` at R + 1 and at R + 2
     - the first is ignored without setting STATUS bit 0, the second is taken
   * - A chain byte at R + 1 and a start byte at R + 2
     - the first is dropped, the second starts a packet and is forwarded
   * - The mask write of sample n - 1 and the look-ahead read of sample n
     - the write comes first (edge t(n-1) + 6 is no later than t(n) + 2)
   * - Reset with a packet in flight
     - the packet is dropped; later bytes without a start are not forwarded
   * - Reset with a write between its byte 3 and its register change
     - the write is lost, and the register takes its reset value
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

A read whose byte 2 is taken at edge t returns a change made at edge t - 1 or
earlier.

Epoch
-----

``epoch_out`` is loaded with ``epoch_in`` at every edge from R + 2 on, so an
observer sees at edge t the word taken at t - 1 from R + 3 on. It is low in
reset and up to edge R + 2.

Two abutted instances
---------------------

In ``stap_pair`` the chain and epoch buses pass ``u_l1`` and then ``u_l5``
(IDs 1 and 2). A byte taken at the pair's ``cfg_in_*`` at edge t reaches
``u_l5`` at t + 1 and is seen on the pair's ``cfg_out_*`` at t + 2. Each
instance executes the packets to its own ID, and the writes to ID 15, as they
pass it. A read to ID 1 leaves ``u_l5`` with the data that ``u_l1`` put in.
``epoch_out`` carries the word taken two edges before from R + 4 on and is
low up to R + 3, because ``u_l5`` loads the cleared output of ``u_l1`` at
R + 2. The first chain byte that ``u_l5`` can take is the one that ``u_l1``
took at R + 2, at R + 3. The samples of each instance have their own
``l1_smp_valid`` and ``l5_smp_valid``, and either instance can take its
first sample at R + 2. The two synchronizers are separate, so with a release that
is not timed to the clock the instances can leave reset one edge apart.
