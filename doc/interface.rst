funicular-tfb interface
=======================

funicular-tfb is the vector-sum betatron damper of a transverse feedback
processor. Each clk_core cycle it takes one plane of one bunch slot from four
beam-position pickups and, 15 cycles later, drives four kick words for the
same plane. This document gives everything that is seen at the ports and in
the registers, to the cycle, so that the block can be verified from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock, 75 MHz (13.333 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a
       2-flop synchronizer
   * - ``pu_pos0`` .. ``pu_pos3``
     - in
     - 16 each
     - clk_core
     - Pickup positions, signed two's complement
   * - ``pu_plane``
     - in
     - 1
     - clk_core
     - Plane of the pickup words: 0 horizontal (H), 1 vertical (V)
   * - ``turn_mark``
     - in
     - 1
     - clk_core
     - High with the H word of slot 0
   * - ``ilk_ret``
     - in
     - 4
     - clk_core
     - Interlock return; bit k high forces ``kick_word<k>`` to zero
   * - ``kick_word0`` .. ``kick_word3``
     - out
     - 16 each
     - clk_core
     - Kick words, signed two's complement
   * - ``kick_plane``
     - out
     - 1
     - clk_core
     - Plane of the kick words (0 H, 1 V); 0 while ``kick_valid`` is low
   * - ``kick_valid``
     - out
     - 1
     - clk_core
     - The kick words are valid
   * - ``clk_fabric``
     - in
     - 1
     - 
     - Fabric clock, 50 MHz (20 ns), asynchronous to clk_core
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - Fabric reset, active low, asserted asynchronously, released through a
       2-flop synchronizer
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 
     - clk_fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - clk_fabric
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode: the reset ports drive the flops directly; 0 in functional
       operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - 
     - Scan chains 0 to 6 on clk_core, chain 7 on clk_fabric. ``scan_out``
       is ``scan_en`` AND the chain's last flop, so it is 0 in functional
       operation.

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock. In the RTL the scan chains are
empty, so there ``scan_out[i]`` equals ``scan_in[i]`` AND ``scan_en``. Scan
flops are inserted by the implementation flow.

Port timing
-----------

Budgets count from the clock edge at the block's clock pin, so the clock
insertion delay is inside each budget. Drivers are ``sky130_fd_sc_hd__buf_4``,
loads 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ``pu_pos*``, ``pu_plane`` (input delay)
     - 45% of clk_core
     - 55%
   * - ``turn_mark`` (input delay)
     - 45%
     - 45%
   * - ``ilk_ret`` (input delay), ``kick_*`` (output delay)
     - 55%
     - 65%
   * - ``ahb_*`` (input and output delay)
     - 40% of clk_fabric
     - 40%
   * - every port in scan shift (25 MHz)
     - 50%
     - 50%

Pickups and the turn marker are on the west edge, AHB-Lite, clocks, resets
and scan on the south edge. The kicker bus (``kick_*``, ``ilk_ret``) is on
the east edge in the base revision and on the west half of the north edge in
the ECO revision.

Numbers
-------

Positions, estimates and kick words are signed 16-bit integers.
Coefficients and gains are signed 16-bit Q2.14 numbers (value / 16384, range
-2 to just under 2). Products are exact. Every narrowing to 16 bits rounds
half up and saturates::

    narrow(s) = clamp(floor((s + 8192) / 16384), -32768, 32767)

Slots, planes and turns
-----------------------

A slot takes two clk_core cycles: the H word, then the V word. A turn holds
L slots, L being the active TURN_LEN (16 to 512). ``turn_mark`` is high in the
H cycle of slot 0.

The block keeps a plane phase, a slot index and a state named *locked*. The
cycle sampled at each clk_core edge has an expected plane. Before the first
turn marker after a core reset the block is not locked, and the expected plane
alternates freely, H for the first word sampled after the reset. A turn
marker with ``pu_plane`` = 0 (an *H marker*) locks the block and makes its
own cycle the H cycle of slot 0. The expected plane then alternates H, V, H,
V, and the slot index counts up by one at each H cycle, modulo 512. Every H
marker, early, late or in an expected V cycle, sets the slot index to 0 and
makes its own cycle an H cycle. TURN_COUNT counts every H marker.

Errors
------

Each of the following raises an error event in the cycle in which it is
sampled:

.. list-table::
   :header-rows: 1

   * - Error
     - STATUS bit
     - Condition
   * - plane out of phase
     - ERR_PLANE
     - locked, and ``pu_plane`` differs from the expected plane
   * - marker on a V cycle
     - ERR_MARK_V
     - ``turn_mark`` high with ``pu_plane`` = 1, locked or not. The marker is
       otherwise ignored.
   * - early or late marker
     - ERR_MARK_COUNT
     - an H marker in an expected H cycle, locked, at a slot count other than
       L (that is, the slot index before it plus one is not L)
   * - missing marker
     - ERR_MARK_MISSING
     - locked, an expected H cycle without an H marker, at slot count L

An H marker in an expected V cycle is a plane error, and it sets the phase
again. The marker at which a commit is served is checked against the old
TURN_LEN; the new one counts from the next word. After a missing marker the slot index goes on counting, and the late
marker that follows raises ERR_MARK_COUNT. Every error stops the kicks at once
(kick_valid falls two edges after the edge that sampled it) and priming starts
again at the next clean turn marker.

A *clean marker* is an H marker in an expected H cycle, while locked, at slot
count L, in a cycle with no error.

Start-up and priming
--------------------

The first word sampled after a core reset is the one at the third rising
clk_core edge after ``rst_core_n`` rises. The delay lines are written from
then on, whatever RUN is. A fill counter is cleared by the core reset. A word
that raises a plane error, or is an H marker while not locked, sets it to 0;
every other word adds one, up to 1024 (512 slots). A clean marker can start
priming only if the counter holds 1024 when the marker is sampled, before the
marker's own step, so that priming never reads a delay-line word written
before the phase was last set.

The core's RUN is the synchronized CTRL.RUN, AND a bank-loaded flag that a
core reset clears and the first commit served after it sets. So after a core
reset the block does not run until software commits.

The priming state holds *primed* and a turn count t (0 to 7, saturating). At
each clk_core edge, in this order of priority:

1. the core's RUN is low: primed is cleared;
2. an error is sampled: primed is cleared;
3. a clean marker, while not primed, with the fill counter at 1024: primed is
   set, t = 0;
4. a clean marker while primed: t = 0 if a commit is served at this marker
   and it changes DL_DELAY, VS_COEF, TURN_LEN or NOTCH_EN (the histories then
   hold a different estimate); otherwise t = t + 1.

A word sampled at an edge is *live* if, after that edge, primed is set and
t >= FIR_TAPS - 1 + NOTCH_EN(plane). With the notch on, the notch term is live
after one turn and FIR tap k after k + 1 turns; with it off, tap k after k
turns. Words that are not live never reach the ports as data.

kick_valid for the kick words of slot n (plane p) is high when the words of
slot n and of slot n - F (F being the largest active FINE_DELAY) were both
live, and primed was still set after the step of the word sampled two edges
before the output edge. So kick_valid goes low two edges after the edge that
samples an error, and after the first word processed with the core's RUN
low.

Datapath
--------

For each slot n and plane p, with the bank that is active for slot n
(see Commit):

1. Delay lines: a_k(n) = pu_pos_k of slot n - DL_DELAY[k], same plane. The
   delay is exact: with delay d the word leaves 2d cycles later than with
   delay 0, for every d from 0 to 511.
2. Vector sum: x(n) = narrow(sum over k of VS_COEF[k][p] * a_k(n)).
3. Notch: with NOTCH_EN(p) set, y(n) = clamp(x(n) - x(n - L), -32768, 32767),
   x(n - L) being the estimate of the same slot index one turn earlier; with
   it clear, y(n) = x(n).
4. FIR: z(n) = narrow(sum over j = 0 .. FIR_TAPS-1 of FIR_COEF[j][p] *
   y(n - jL)).
5. Kick: w_k(n) = narrow(KICK_GAIN[k][p] * z(n)).
6. Fine delay: the kick word k for slot n is w_k(n - FINE_DELAY[k]), where
   FINE_DELAY[k] is the one active for slot n; 0 is a bypass.
7. Output: ``kick_word<k>`` is the word, or 0 when kick_valid is low or bit k
   of ``ilk_ret`` was high at the previous edge. ``kick_plane`` is p when
   kick_valid is high, else 0.

Timing at the ports: the pickup word sampled at edge e leaves, at
DL_DELAY = 0 and FINE_DELAY = 0, as a kick word after edge e + 14. That is a
latency of 15 cycles, counting the sampling edge and the edge after which the
word is at the port. ``ilk_ret`` acts in two edges: sampled at edge e, its
kick word is 0 after edge e + 1. One slot enters and leaves every two cycles
at every setting.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Shadow registers hold the
next bank; COMMIT makes it active.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7FB10100 + FIR_TAPS
     - block code, version, tap count
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RUN
   * - 0x008
     - COMMIT
     - WO
     - 
     - any write requests a commit; reads 0
   * - 0x00C
     - STATUS
     - RO, W1C
     - see below
     - see below
   * - 0x010
     - TURN_COUNT
     - RO
     - 0
     - [15:0] H markers since the core reset, wrapping
   * - 0x014
     - TURN_LEN
     - shadow
     - 512
     - [9:0] L; bits [9:0] of the written value, clamped to 16 .. 512
   * - 0x018
     - NOTCH_EN
     - shadow
     - 0
     - [0] H, [1] V
   * - 0x020 + 4k
     - DL_DELAY[k], k = 0..3
     - shadow
     - 0
     - [8:0] delay in slots
   * - 0x040 + 8k + 4p
     - VS_COEF[k][p], k = 0..3, p = 0 H, 1 V
     - shadow
     - 0
     - [15:0] Q2.14
   * - 0x060 + 8j + 4p
     - FIR_COEF[j][p], j = 0..5
     - shadow
     - 0
     - [15:0] Q2.14; taps j >= FIR_TAPS read 0 and keep nothing
   * - 0x090 + 8k + 4p
     - KICK_GAIN[k][p]
     - shadow
     - 0
     - [15:0] Q2.14
   * - 0x0B0 + 4k
     - FINE_DELAY[k]
     - shadow
     - 0
     - [2:0] slots

STATUS:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - PENDING
     - RO
     - a commit is requested and its handshake has not returned
   * - 1
     - ERR_PLANE
     - W1C
     - sticky error events (see Errors)
   * - 2
     - ERR_MARK_V
     - W1C
     - 
   * - 3
     - ERR_MARK_COUNT
     - W1C
     - 
   * - 4
     - ERR_MARK_MISSING
     - W1C
     - 
   * - 5
     - CORE_RESET
     - W1C
     - the core has been reset (set after every core reset)
   * - 11:8
     - ILK
     - RO
     - ``ilk_ret`` as last sampled by the core
   * - 12
     - KICK_VALID
     - RO
     - ``kick_valid``
   * - 13
     - RUN_CORE
     - RO
     - the core's RUN
   * - 14
     - LOCKED
     - RO
     - the core is locked to the turn marker

Bits outside the fields read 0, and written values there are ignored. The RO
and sticky bits of STATUS and TURN_COUNT reach clk_fabric as a snapshot taken
under a request and acknowledge handshake; outside resets a STATUS or
TURN_COUNT read reflects the core no more than 32 clk_fabric cycles late.
Each field meets this bound on its own, and the fields of one read need not
describe the same clk_core cycle. With NOTCH_EN set for one plane
only, kick_valid alternates with the plane during the last priming turn, and
KICK_VALID shows the value of the cycle that the snapshot took. Each error event is carried by exactly one
snapshot and ORed into its sticky bit. If a snapshot sets a bit in the cycle
in which a W1C write clears it, the bit stays set. After a reset of both
domains STATUS reads 0x20 (CORE_RESET) once the first snapshot has arrived.
Until the first snapshot after a reset has arrived, within 32 clk_fabric
cycles of the later release, the RO fields and TURN_COUNT read their values
from before the reset or their reset values.

AHB-Lite
--------

Only 32-bit word transfers at word addresses are served, with zero wait
states. A transfer is taken in its address phase at a rising clk_fabric edge
with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all high;
``ahb_htrans[0]`` is not read, so IDLE and BUSY both mean no transfer. A write
takes ``ahb_hwdata`` at the end of its data phase. A read returns, in its data
phase, the register as it stands after the edge that ends the address phase,
so a read right after a write to the same register returns the new value.
``ahb_hrdata`` is 0 in every cycle that is not the data phase of a read with
an OKAY response. After the fabric reset the first transfer taken is the one
whose address phase ends at the third rising clk_fabric edge after
``rst_fabric_n`` rises; transfers before it are ignored.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
     - Effect
   * - read or write of a mapped register, word size, aligned
     - OKAY
     - performed
   * - any address not in the map
     - ERROR
     - none
   * - ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` not 0
     - ERROR
     - none
   * - write to ID or TURN_COUNT
     - ERROR
     - none
   * - write to a shadow register while STATUS.PENDING is set
     - ERROR
     - none
   * - write to COMMIT while STATUS.PENDING is set
     - ERROR
     - none
   * - write to CTRL at any time
     - OKAY
     - RUN takes bit 0
   * - write to STATUS at any time
     - OKAY
     - W1C on bits 1 to 5

ERROR is the standard two-cycle response: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. ``ahb_hreadyout`` is high in every cycle
except the first cycle of an ERROR response. Every response is decided in the address
phase. While the fabric reset is asserted the slave takes no transfer and
drives ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata`` 0.

Commit
------

A write to COMMIT raises the request and sets STATUS.PENDING at the edge
that ends its address phase, so a transfer right behind it already sees
PENDING. Other writes take effect at the edge that ends their data phase. The core serves
the request at the next H marker while its RUN is high, or, while its RUN is
low, at the next H cycle (the slot index is then not reset). The slot of that
marker or cycle is the first slot of the new bank: every unit uses the new
bank from that slot on, and the slots before it finish with the old one.
PENDING clears within 24 clk_fabric cycles of the clk_core edge that serves
the request; software polls it. The core then returns the
acknowledge, the fabric drops the request, and STATUS.PENDING clears when the
acknowledge has fallen again. While PENDING is set the shadow registers and
COMMIT refuse writes, so the bank never changes under the core. CTRL and
STATUS writes are always accepted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 4 clk_core cycles
     - core state, active bank (to the reset values of the register map), the
       priming state, the fill counter and the kick outputs are cleared; the
       core's RUN stays low until a commit has been served; STATUS.CORE_RESET
       is set by one snapshot, the first taken after the release
   * - ``rst_fabric_n``
     - 24 clk_fabric cycles
     - the commit request, CTRL, STATUS and the status handshake are cleared
       at once; the shadow bank is cleared once the reset has lasted 16
       clk_fabric cycles, by which time the core has finished any bank load
       that it had begun; a pending commit may still be served, with the
       shadow bank from before the reset; the core's RUN falls through the
       synchronizer

Error events sampled from 32 clk_fabric cycles before a reset of either
domain asserts until its release may be lost. A commit whose PENDING has not
cleared when the core is reset may be served again after the reset.

After a fabric reset alone the core keeps its active bank, and software
writes the shadow bank and commits before it sets RUN again. After a core
reset alone the shadow bank keeps its values and a commit makes them active.
No port takes a transfer while the logic behind it is in reset: pickup words
are ignored and the kick outputs are 0 during the core reset, and AHB
transfers are ignored during the fabric reset. Both clocks run during their
resets. In test mode (``test_mode`` = 1) the reset ports drive the flops
directly.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 13.333 ns, clk_fabric 20 ns, asynchronous
   * - shift
     - 1
     - 1
     - both 40 ns, asynchronous; resets held inactive
