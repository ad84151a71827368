funicular-tfb specification
===========================

funicular-tfb is the vector-sum betatron damper of a hadron collider's
transverse feedback processor, one instance per beam. Four pickups deliver
one plane of one bunch slot per clk_core cycle. Each pickup word is delayed
in its own SRAM delay line so that the four samples refer to one bunch and
turn, weighted by per-plane phase-advance coefficients and summed into one
betatron-phase estimate. A turn-to-turn notch removes the closed orbit, a
turn-by-turn FIR corrects the phase for the delay to the kickers, and four
gains, rounding, saturation and a fine delay give four kick words per cycle.
What is seen at the ports and registers is given in *funicular-tfb
interface*; this document gives the implementation: units, pipeline, memory
schedule, banks, clocks, resets, scan, floorplan and the ECO plan.

The block is one flat level, ``funicular_tfb``, in sky130hd at 75 MHz, with
nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros at the default of five FIR
taps. Parameter ``FIR_TAPS`` (4 to 6) sets the number of FIR taps and of FIR
history SRAMs (FIR_TAPS - 1); latency and throughput do not depend on it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_io_in``
     - ``tfb_io_in``
     - port registers of the pickup words, plane and turn marker
   * - ``u_dl0`` .. ``u_dl3``
     - ``tfb_dl``
     - 512 x 32 delay line per pickup, register bypass at delay 0
   * - ``u_vs``
     - ``tfb_vs``
     - four lanes (``u_lane0`` .. ``u_lane3``, one multiplier beside each
       delay-line SRAM), sum, rounding, saturation
   * - ``u_notch``
     - ``tfb_notch``
     - turn-to-turn notch with the NOTCH SRAM
   * - ``u_fir``
     - ``tfb_fir``
     - FIR over FIR_TAPS turns, history SRAMs FIR1 .. FIR(FIR_TAPS-1)
   * - ``u_kick``
     - ``tfb_kick``
     - transport register, four gains, rounding, saturation, fine delay
   * - ``u_io_out``
     - ``tfb_io_out``
     - interlock register, output gating and kick port registers
   * - ``u_ctrl``
     - ``tfb_ctrl``
     - marker, phase, slot and turn tracking, errors, priming, commit
       service, bank-load strobes, stage tags, status snapshot (clk_core,
       never clock-gated)
   * - ``u_regs``
     - ``tfb_regs``
     - AHB-Lite slave, shadow bank, CTRL and STATUS, the fabric side of both
       handshakes (clk_fabric)
   * - ``u_core_reset``, ``u_fabric_reset``
     - ``tfb_reset_sync``
     - reset synchronizers with the test-mode bypass

Wrappers: ``tfb_sram`` (instance ``u_sram``, macro ``u_macro``),
``tfb_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_1``), ``tfb_sync`` (2-flop
synchronizer). The package ``tfb_pkg`` holds widths and the stage tag type.

Pipeline
--------

Stage j holds, between edges e + j - 1 and e + j, the word sampled at edge e.
The H word of a slot is sampled at an even-numbered edge E relative to its
slot, the V word at E + 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register
   * - 1
     - io_in
     - pickup words, plane, marker
   * - 2
     - dl
     - SRAM read of the slot (address registered by the macro), bypass A
   * - 3
     - dl
     - SRAM read capture (both planes), bypass B
   * - 4
     - vs
     - four products, Q2.14 x 16 bits
   * - 5
     - vs
     - sum of the four products
   * - 6
     - vs
     - estimate x, rounded and saturated
   * - 7
     - notch
     - y
   * - 8
     - fir
     - FIR_TAPS products
   * - 9
     - fir
     - sum of the products
   * - 10
     - fir
     - z, rounded and saturated
   * - 11
     - kick
     - transport register
   * - 12
     - kick
     - four gain products
   * - 13
     - kick
     - four words, rounded and saturated; fine delay line input
   * - 14
     - kick
     - fine delay output (last rank, ungated clk_core)
   * - 15
     - io_out
     - kick port registers

Fifteen register stages give a latency of 15 cycles against the limit of 16.
The stage-j tag, kept by ctrl, gives the plane, the slot index, the priming
state and the live flag of the word in stage j, and marks slot 0 of a new
bank.

The plane bits that select coefficients, gains and word halves across a whole
unit are registered again inside that unit, one copy for each delay line,
vector-sum lane, FIR tap and kicker, from the previous stage's tag with the
same reset. Each copy equals the stage tag in every cycle, so no register in
ctrl drives a select a millimetre away. For the same reason each kicker keeps
its own copy of the stage-11 transport word that feeds its multiplier.

Memories
--------

Each SRAM word holds one slot, H in [15:0] and V in [31:16]. Only port 0 is
used, one read and one write per slot in alternate cycles; port 1 is
deselected. The macro registers its inputs at the rising edge and returns read
data after the falling edge, so every read is captured at the next rising edge
by a clock-gated register that sits beside the macro.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read (edge, address)
     - Capture
     - Write (edge, address, data)
   * - DL k
     - E + 1, slot pointer - DL_DELAY[k]
     - E + 2
     - E + 2, slot pointer, {V, H} of the slot
   * - NOTCH
     - E + 4, slot index
     - E + 5
     - E + 7, slot index, {x_V, x_H}
   * - FIR1
     - E + 5, slot index
     - E + 6
     - E + 8, slot index, {y_V, y_H}
   * - FIR k + 1
     - E + 5, slot index
     - E + 6
     - E + 8, slot index, the word read from FIR k

The delay-line slot pointer is free-running from the core reset and advances
after each write. Delay 0 is served by the bypass registers, and every delay
from 1 to 511 by the SRAM: a read at E + 1 of slot s - d finds the word
written at E + 2 - 2d, and the word of slot s - 511 is overwritten only at
E + 4. NOTCH and FIR histories are addressed by the slot index, read ahead of
their use and written after it, so no history read is on the latency path.
NOTCH and FIR SRAMs are selected only while the core's RUN is set.

Banks
-----

The shadow bank sits in ``u_regs``; each unit keeps its own part of the active
bank and loads it from the shadow bank when slot 0 of the new bank reaches the
unit. The commit is served when the H word of slot 0 is in stage 1 (edge E).

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Loaded at edge
   * - TURN_LEN
     - ctrl
     - E + 1
   * - DL_DELAY[k]
     - dl
     - E + 1; the read at E + 1 takes the shadow value directly
   * - NOTCH_EN
     - notch (and ctrl, for the live flag)
     - E + 5 (ctrl: E + 1)
   * - VS_COEF
     - vs
     - E + 2
   * - FIR_COEF
     - fir
     - E + 6
   * - KICK_GAIN
     - kick
     - E + 10
   * - FINE_DELAY
     - kick
     - E + 12

The acknowledge rises at E + 13, after the last load, and the shadow bank is
held by PENDING until it has fallen again. The comparison that restarts
priming (DL_DELAY, VS_COEF, TURN_LEN, NOTCH_EN) is made in ctrl at edge E
between the shadow bank and the active bank.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - CTRL.RUN level
     - fabric, core
     - 2-flop synchronizer
   * - commit request, acknowledge
     - fabric, core and back
     - 2-flop synchronizers, four-phase handshake
   * - shadow bank
     - fabric, core
     - qualified: stable while PENDING, used only at the service edge and
       the loads that follow
   * - snapshot request, acknowledge
     - fabric, core and back
     - 2-flop synchronizers, four-phase handshake; the core's side (the
       request's synchronizer and the acknowledge) is not reset by the core
       reset, and the core takes no capture while it is in reset
   * - snapshot (STATUS fields, TURN_COUNT)
     - core, fabric
     - qualified: held by the core from its capture until the request falls,
       a core reset included, since the snapshot register has no reset
   * - rst_core_n, rst_fabric_n
     - outside
     - reset synchronizers (asynchronous assertion)

Every crossing path is bounded by a maximum delay of 12 ns at most, with no
hold check.

Clocks and gating
-----------------

clk_core and clk_fabric are asynchronous. Clock gates are
``sky130_fd_sc_hd__sdlclkp_1`` cells behind ``tfb_clock_gate``, with SCE on
``scan_en``, one level deep: no gate drives another. Gated groups are the
shadow registers, each unit's active bank, the delay-line hold and capture
registers, the SRAM capture registers, and the datapath from vs to the fine
delay line. ctrl, io_in, the bypass registers, the delay-line writes, the
handshakes, the snapshot, the kick stage's last rank (stage 14) and io_out
are on ungated clk_core. The last rank is placed under the ECO pin zone so
that the ECO revision's port registers can join its leaves.

The datapath's gates, and the NOTCH and FIR SRAM selects, take ctrl's
datapath enable: the core's RUN, held for 31 clk_core edges after RUN falls.
Every stage therefore advances with its tag while a word sampled before RUN
fell can still leave as a valid kick: the last word that can be live is
sampled two edges before the first edge with RUN low, and its last gated
register, the fine delay line's deepest rank and live flag, loads 24 edges
after RUN falls. Once the enable has fallen, the datapath and those SRAMs
stand still until RUN rises again; the words then in it are never live, and
the histories are read as live taps only after priming has restarted and
rewritten them. The stage tags, the plane copies and the delay lines run on
every edge.

Clock trees
~~~~~~~~~~~

Both trees are built by the flow's clock stage, not by the stock tree
builder, from the leaves up, with the same number of stages to every
register of a clock:

#. a ``clkbuf_16`` at the clock's pin on the south edge, which sharpens the
   edge that the port's driver gives;
#. trunk inverters part way up the centre corridor (40% of the way to the
   spine level), then spine inverters at the height of the registers'
   centre, each driving at most three branches within 800 um;
#. branch inverters, each driving up to three regions within 900 um (600
   um in the 80 MHz grade, section 80 MHz speed grade), placed toward the
   spine as far as their wire allows;
#. region inverters, each driving up to eight group buffers, clock gates or
   ECO leaves within 600 um;
#. an ungated group buffer (up to three leaves within 300 um) or a clock gate
   (``sdlclkp_4``, one copy for each leaf, at the leaf), which takes the
   group buffer's place so that gated registers are clocked with the rest;
#. a ``clkbuf_16`` leaf buffer for at most 24 clock pins within 200 um.

The four inverter levels restore the clock's polarity ahead of the gates.
Long wires are driven by inverters, which switch a wire about 0.2 ns sooner
than a buffer of the same size. Tree buffers keep 12 um from an SRAM's edge.

clk_core's insertion is limited to 3.0 ns at ss; the plan is 2.5 ns. Each
idle SRAM port-1 clock pin gets its own group and leaf buffer on the nearest
region, the leaf within 150 um of the pin. The kick stage's last rank hangs
on six ungated ECO leaves (``clkbuf_16``) one stage higher, on the region
inverters, so that it is clocked ahead of the mean arrival: each ECO leaf at
most 2.6 ns at ss, no later than the mean, at most 60 fF, with room for the
ECO's 70 port registers within the clock slew limit.

clk_fabric's tree reaches the front end in the south band and the shadow
groups' clock gates beside the units, up to about 2 mm from its pin, through
the same levels; at global route (run 13) it arrives 2.10 to 2.45 ns after the
pin at ss, where the stock builder, balancing the far groups, gave 3.22 to
3.67 ns. The front end in the south band is balanced with the far groups, so
its insertion counts in full against the read-data budget.

Clock slew is limited to 150 ps at tt at every register and SRAM clock pin of
both clocks (sign-off's clocks group); every pin, those of the tree included,
is also held to the constraints' 1.0 ns transition at every corner and in
both modes (sign-off's electrical group). The constraints set no separate
clock-path transition limit.

The RTL's clock gates are ``sdlclkp_1`` cells; the clock stage makes each an
``sdlclkp_4`` and adds a copy for each further leaf of its registers, with
the same enable and scan enable.

Resets
------

Both resets assert asynchronously and are released through ``tfb_reset_sync``
(two flops). In test mode the reset port drives the flops directly. Control,
status, handshake and output registers are reset; datapath registers whose
contents the priming masks are not. The core's side of the snapshot
handshake (the request's synchronizer, the acknowledge and the snapshot
register) has no reset: a snapshot captured before a core reset, and its
acknowledge, stay until the request falls, so that clk_fabric loads the word
that the core captured. It follows the request, which the fabric reset holds
low, within three clk_core edges, both clocks running during the resets. The
core takes no capture while it is in reset: a flag that the core reset clears
and the first edge after its release sets enables the capture, so that the
core-reset event, which the reset holds, is carried by one snapshot, the
first taken after the release, with the values that the core has then. The fabric reset clears the commit
request at once and the shadow bank only after 16 clk_fabric cycles in reset,
by a 16-stage shift register of the reset state, so that a bank load that the
core has begun is never torn.

Scan
----

Every flop is a scan flop, stitched by placement into eight chains: 0 to 6 on
clk_core, 7 on clk_fabric, balanced within 10% in each domain, with no chain
ending on a synchronizer's first stage. ``scan_out`` is ANDed with
``scan_en``. In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks
run at 40 ns.

Floorplan
---------

The floorplan is built by the flow's floorplan stage from the linked
netlist; every size below follows from the rules given here, and the stage
fails if a corridor or band comes out narrower than its minimum.

Die and core
~~~~~~~~~~~~

The core holds the standard cells (with their scan flops) and the nine SRAMs
at 46% starting utilization, as a 3:2 rectangle:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - standard-cell area with scan flops
     - 286,026 um2
     - linked netlist, frozen RTL
   * - SRAM area, nine macros of 683.10 x 416.54 um
     - 2,560,846 um2
     - SRAM view
   * - core area at 46%
     - 6,191,098 um2, drawn 3,047.04 x 2,031.84 um (45.98%)
     - width = 1.5 x height
   * - core margins
     - 10.12 um west and east, 10.88 um south and north
     - whole sites and rows, room for the pins
   * - die
     - 3,067.28 x 2,053.60 um = 6.299 mm2
     - core and margins

The die is fixed at RTL freeze; the outline goal of the specification's
limits bounds it to 6.24 to 6.36 mm2.

SRAM places
~~~~~~~~~~~

The SRAMs stand in two rows of four with a spine between them, and NOTCH
above the north row. Each row is two mirrored pairs: the delay lines flush
with the west edge, by the pickup pins, and the FIR history SRAMs flush with
the east edge. A pair's inner edges face each other across a 60 um gap that
carries both macros' port-0 control pins (``csb0``, ``web0``), so that those
wires do not cross a macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left (um)
     - Orientation
     - Reason
   * - ``u_dl0``
     - 10.12, 1067.76
     - MY
     - west pair of the north row; port-0 data and address pins (LEF bottom
       edge) face the spine, control pins face the pair gap
   * - ``u_dl1``
     - 753.22, 1067.76
     - R0
     - as ``u_dl0``, mirrored
   * - FIR1 (``u_fir.g_hist[1]``)
     - 1630.50, 1067.76
     - MY
     - east pair of the north row
   * - FIR2
     - 2373.60, 1067.76
     - R0
     - as FIR1, mirrored
   * - ``u_dl2``
     - 10.12, 246.66
     - R180
     - south row: turned so that the pins face the spine
   * - ``u_dl3``
     - 753.22, 246.66
     - MX
     - as ``u_dl2``, mirrored
   * - FIR3
     - 1630.50, 246.66
     - R180
     - east pair of the south row
   * - FIR4
     - 2373.60, 246.66
     - MX
     - as FIR3, mirrored
   * - NOTCH (``u_notch``)
     - 1630.50, 1626.18
     - R0
     - flush north over FIR1, pins toward the notch channel

A sixth FIR tap's history SRAM would stand beside NOTCH, flush north-east.

Corridor, spine, bands and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Space
     - Extent (um)
     - Size and margin
   * - centre corridor, between the pairs
     - x 1436.32 to 1630.50
     - 194.18 um wide (minimum 150): the only way across the SRAM rows
       besides the two 60 um pair gaps
   * - spine, between the rows
     - y 663.20 to 1067.76
     - 404.56 um (plan 400): the datapath units
   * - south band, below the south row
     - y 10.88 to 246.66
     - 235.78 um (minimum 150): the register file's AHB-Lite front end
   * - notch channel, between the north row and NOTCH
     - y 1484.30 to 1626.18
     - 141.88 um (plan 140)
   * - north-west band, over the west pairs
     - x 10.12 to 1530.00, y 1484.30 to 2042.72
     - the kick stage

Each row's top edge lies 0.8 um above a multiple of the 6.9 um routing tile:
at other offsets the tile that the edge cuts had no vertical tracks, and
global routing overflowed there. A strip of one tile (7.6 um) above every
SRAM's top edge is kept free of cells in placement, at the clock tree and at
global routing: 7.6 um clears the tile that the edge cuts and the row that
straddles it. A fenced unit's box starts above the strip, since the
legaliser keeps a region's cells in their box whatever the blockages. The pair gaps and
the corridor beside the rows carry soft placement blockages, so that their
tracks stay free for the wires across the rows.

Units
~~~~~

- ``u_kick`` is fenced into the north-west band (x 10.12 to 1530.00, y 1491.90
  to 2042.72: above the strip over the north row), under the ECO pin zone on
  the north edge, with the kick gain and fine delay shadow registers that it
  loads. Its last rank, the registers that feed ``u_io_out``, is placed in
  rows under the ECO pin zone (x 900 to 1530), 40 um deep, on ungated ECO
  clock leaves.
- ``u_vs`` settles in the west half of the spine, beside the delay-line
  SRAMs' read pins; ``u_fir`` in the east half, beside the FIR history
  SRAMs; ``u_ctrl`` at the spine's centre; each ``u_dl`` by its SRAM's pins.
  The SRAM read capture registers are placed by plan 8 um outside each
  SRAM's read-data edge, beside their pins.
- ``u_io_in`` and ``u_io_out``'s port registers are placed by plan 6 um
  inside the west and east core edges, beside their pins.
- The register file is split by function. Its AHB-Lite front end (the
  address and control capture, the data phase, CTRL, STATUS and the
  handshake synchronisers, with the gates between the ports and those
  registers) and the fabric reset synchroniser are fenced into the south
  band under the AHB-Lite pins (x 753.22 to 2313.60). The shadow bank is
  placed by plan: each shadow register beside the active register that it
  loads, and each word's clock gate at the middle of its registers. So
  DL_DELAY sits by the delay lines, VS_COEF by the vector sum, TURN_LEN and
  NOTCH_EN by ctrl and the notch, FIR_COEF by the FIR and KICK_GAIN and
  FINE_DELAY in the kick band. The read multiplexer and the write enables
  are not fenced, so that each group's part settles by its registers.
- Each idle SRAM port-1 input (``csb1``, ``addr1``) has a tie cell of its
  own, placed 8 um outside the SRAM's edge beside the pin, so that the tie
  nets are microns long.

Pins
~~~~

Pins are on met3 on the west and east edges and on met2 on the south edge,
at least 4.08 um apart, in the order of the lists below, each group centred
on its span.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Centre
   * - west
     - ``pu_pos0``, ``pu_pos1`` (bit 15 first), ``pu_plane``, ``turn_mark``,
       ``pu_pos2``, ``pu_pos3``
     - middle of the spine, y 865.5
   * - east
     - ``kick_word0``, ``kick_word1``, ``kick_plane``, ``kick_valid``,
       ``ilk_ret``, ``kick_word2``, ``kick_word3``
     - middle of the spine
   * - south
     - ``scan_in``, AHB-Lite inputs, ``rst_fabric_n``, ``clk_fabric``,
       ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``scan_out``
     - middle of the corridor, x 1533.4 (pins from x 1271.7 to 1714.7)

The ECO revision moves the kicker and interlock ports to the north edge; see
the ECO section.

Power grid
~~~~~~~~~~

The standard-cell rows have met1 rails. Vertical met4 straps (1.6 um wide,
40.48 um pitch) and horizontal met5 straps (3.2 um wide, 40.8 um pitch)
cover the core; met4 straps stop 10 um short of each SRAM, whose own rings
connect to the met5 straps over it. Both supplies are fed only at the met5
strap ends on the west and east die edges, the points that the sign-off
configuration's power sources list. The static IR drop of release 1.0 (run
22) is 0.54% (vccd1) and 0.52% (vssd1) in the base revision, 0.59% and 0.86%
in the ECO revision, against the 3% limit.

Wires across the south SRAM row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The south row and the corridor's 194 um mouth between ``u_dl3`` and FIR3 stand
between the south-edge pins and the spine. In run 10, with the whole register
file fenced into the south band, 661 nets left the band for the core, and
the router took what did not fit round the band, with 7 to 10 ns slews on
the detoured nets. With the shadow bank beside the units, the nets that
leave the band are the AHB-Lite front end's: write data, the data-phase
index and strobes, the read data back to the pins, the handshake and
snapshot words, both resets, scan and the two clock trunks. On the global
routes of run 13, 151 nets cross the south row at its mid-height, 147 of
them in the corridor (run 10: 611, of which 283 went through the pair gaps),
and 308 cross the north row (run 10: 375); global routing has no overflow.

Shadow groups, from the AHB-Lite pins (Manhattan distance of the registers
and gates, run 13 placement):

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Distance from the pins
   * - TURN_LEN, NOTCH_EN
     - by ``u_ctrl``, spine centre
     - 0.88 to 1.02 mm
   * - FIR_COEF
     - west edge of ``u_fir``
     - 0.85 to 1.15 mm
   * - VS_COEF
     - east edge of ``u_vs``
     - 0.92 to 1.21 mm
   * - DL_DELAY
     - by ``u_dl0`` to ``u_dl3``, west spine
     - 1.51 to 1.79 mm
   * - KICK_GAIN
     - south-east corner of the kick band
     - 1.57 to 1.89 mm
   * - FINE_DELAY
     - kick band, by the fine delay line
     - 1.83 to 2.30 mm

AHB-Lite budgets
~~~~~~~~~~~~~~~~

clk_fabric runs at 20 ns. The interface gives 40% of the period to the
driving master (input delay 8 ns) and 40% to the receiving one (output
delay 8 ns), and 0.4 ns of setup uncertainty is kept, which leaves 11.6 ns
inside the block for each. Minimum input and output delays are 0 ns.

- Read data out, within 11.6 ns: the data-phase register's clock insertion
  (about 2.3 ns at ss, run 13) and clock-to-output (about 0.7 ns), the
  select wires to each group's part of the read multiplexer, the group's
  multiplexer, the wire back through the corridor, the final OR and the
  output buffer into 20 fF. For the farthest groups, 2 mm each way at about
  0.8 ns/mm buffered, that is about 2.3 + 0.7 + 1.6 + 1.0 + 1.6 + 0.8 =
  8 ns; the shadow registers launch the same path from their own clock
  arrival. The measured path is longer than this sum: at global route the
  worst read-data path took 11.4 ns, 0.20 ns of slack after the stage's
  repair (run 14; 0.00 ns in run 13, repaired only at the tree on estimated
  wires), the difference lying in the select decode and the narrow gates of
  the multiplexer tree. The budget holds only with the repairs' upsizing,
  and it is judged at sign-off.
- Write data in: from the pin through the input buffer and the write data
  tree to every shadow register's data pin, within 11.6 ns plus the capture
  register's clock insertion less its setup time (run 13: 3.1 ns of slack at
  global route). Hold at ff from a 0 ns input delay against about 1.5 ns of
  clock insertion at ff is met by the repairs' delay cells (hold +0.081 ns
  at ff, run 14).

Clock-domain crossing bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between clk_core and clk_fabric is bounded to 12 ns, without
clock latency. With the shadow bank beside the active registers, each
shadow-to-active crossing is a few tens of microns. The longest crossings
are the request and acknowledge levels and the status snapshot between the
front end in the south band and ``u_ctrl`` at the spine's centre, about
0.7 mm through the corridor.

Verification
------------

The reference model is bit- and cycle-exact at the ports. It generates the
testbench's stimulus and expected values, which are committed with it. The
testbench applies clocks on a fixed schedule so that every crossing is
deterministic: clk_core rises at n x P for n >= 1 (P from ``+period_ns``,
in whole picoseconds) and falls P/2 later, rounded down to a whole
picosecond; clk_fabric rises at 7.7 ns + 20 ns x m and falls 10 ns later. Inputs change and outputs
are checked at the falling edges. A fabric register that changes at a
clk_fabric edge at time T is taken by the first clk_core edge a after T; the
core acts on it for every word sampled at edge a + 1 or later. Runs stay under
15,000 clk_core cycles. The generator refuses a scenario whose
outcome would depend on a timing that the interface leaves free, such as the
exact cycle in which PENDING clears. One kind of read is pinned on purpose:
the STATUS and TURN_COUNT reads of the two segments of snapshot cases at the
end of the review_reset run are compared in full with this specification's
handshake (Clock domain crossings; Resets), since the interface's window
allows a cleared snapshot and a CORE_RESET report that arrives after its
W1C. From edge 4300 on, a core reset is asserted while a captured
snapshot's acknowledge is in clk_fabric's synchronizer, after its load, and
right after the acknowledge rises. From edge 5700 on, with the core locked,
RUN high and kicks valid, CORE_RESET is cleared and a core reset of 4 and
later one of 391 clk_core cycles is asserted one edge before a capture;
STATUS is read at every second clk_fabric edge through the reset until the
report shows, CORE_RESET is cleared by W1C three cycles later, and the reads
go on for 40 clk_fabric cycles, in which it stays clear.

The bench has twelve runs, the most that sign-off allows a bench, and the
design file lists them. The register read-back run is a thirteenth run of
the same bench and top, named in the sign-off configurations' extra bench
entry, on vectors of its own at each clk_core period. With RUN clear and no
commit made, it writes every shadow word with a value that no other word of
the map reads back (none zero, so none agrees with a cleared field or an
absent FIR tap; the generator refuses values that two words would read
alike), then reads every word address below 0x100 in order, each read
compared in full, the unmapped ones for their ERROR response. A read of
one word that returns another word's value shows at ``ahb_hrdata``; the
ahb run, which writes all ones into every field, cannot show it. Sign-off
counts the extra bench in its coverage and mutants groups, which fail when
one of its runs fails, but its bench group runs the design file's twelve
runs alone, and the release bars do not count the extra bench.

Vectors per clk_core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock ratio fixes which clk_core edge takes each fabric change, so the
expected values hold for one clk_core period only. Each period has its own
set of vectors from the same scenarios, and the testbench opens the set of
the period that it is given; a period without a set fails the run with a
message naming the folder, and never falls back to another period's set.

.. list-table::
   :header-rows: 1

   * - clk_core period
     - Vectors
     - Schedule
     - Closest rising edges
   * - 13.333 ns (13,333 ps), the released configurations
     - ``tests/cases/<run>``
     - three clk_core cycles are 39.999 ns against two clk_fabric cycles of
       40 ns, so the phase moves by 1 ps every 40 ns
     - 0.767 ns within the longest run (14,600 cycles)
   * - 12.5 ns (12,500 ps), the 80 MHz speed grade
     - ``tests/vectors_12500ps/<run>``
     - eight clk_core cycles are exactly five clk_fabric cycles (100 ns),
       so the same phases repeat
     - 0.2 ns: clk_core edge 8k + 7 rises 0.2 ns before clk_fabric edge
       5k + 4, with the 7.7 ns offset

The testbench steps in whole picoseconds and its cells have no delay, so two
edges 0.2 ns apart are taken in their order; the generator refuses a
schedule with rising edges nearer than 0.2 ns. The closest separations are
printed by the generator for each set. Differences between the sets:

- review_reset: its two fabric resets are asserted at a falling clk_fabric
  edge in the clk_core cycle before the served marker (and before the edge
  after it). At 12.5 ns a 32-slot turn is exactly 40 clk_fabric cycles, every
  marker has the same phase, and three clk_core cycles in eight hold no
  falling clk_fabric edge; the turns start at edge 44 instead of 41, the first
  start at which both cycles hold one.
- latency: its RUN-low cases (from edge 3000) place the last word processed
  with RUN low at a chosen distance before a clean marker. At 12.5 ns a
  16-slot turn is exactly 20 clk_fabric cycles and every marker has the same
  phase, so where the CTRL writes cannot give a distance the nearest one that
  they can is taken (the first case: 7 edges instead of 8); the set holds 27
  distinct cases of the 39 that the 13.333 ns set holds.
- resets: two STATUS reads of the core-reset sweep (offsets 16 and 21) would
  land while PENDING may or may not have cleared; the generator moves each
  such read one clk_core edge later until PENDING is certain, and compares
  it in full. The 13.333 ns set has no such read and is unchanged.
- errors: the first STATUS read, taken at once after both resets (fabric
  edge 26, 527.7 ns), masks LOCKED at 12.5 ns: the first marker (edge 41,
  512.5 ns) locks the core within the 32-cycle snapshot window before the
  read, so the snapshot may or may not carry it. At 13.333 ns the marker
  comes after the read. The read is meant to come at once after reset, so it
  stays; the second read, once the snapshot is certain, compares LOCKED.
  This is the only mask that the 12.5 ns set adds.

Engineering change (ECO revision)
---------------------------------

The ECO revision is the base revision with the kicker bus on the north edge
and the tighter port budgets of the next stepping. It is made by a script on
the routed base database after the base revision is signed off, and it keeps
the base revision's logic, clock tree, SRAM placements, die, core and power
grid. Both revisions are delivered, the base revision for the first stepping
and the ECO revision for the next.

Moved ports
~~~~~~~~~~~

Seventy ports move from the east edge to the west half of the north edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Count
     - Port register (cell in run 10)
   * - ``kick_word0`` .. ``kick_word3`` [15:0]
     - out
     - 64
     - ``u_io_out.kick_word<k>[i]`` (sdfrtp_1)
   * - ``kick_plane``, ``kick_valid``
     - out
     - 2
     - ``u_io_out.kick_plane``, ``u_io_out.kick_valid`` (sdfrtp_4)
   * - ``ilk_ret[3:0]``
     - in
     - 4
     - ``u_io_out.ilk_q[3:0]`` (sdfrtp_4)

The pins are placed between x = 900 um and x = 1,530 um, above the kick
stage's last rank (stage 14), which the base revision places along the core's
top edge under this zone (see Clocks and gating). The zone ends 3.4 um short
of the die's centre line at 1,533.4 um, so every moved pin lies in the west
half. Seventy pins in 630 um give a pitch of 9 um. Each port register is
moved beside its pin together with the port's buffer, and the cells that feed
only the moved registers (the output gating) move with them. Each moved
register is clocked from one of the six ungated ECO leaves that the base clock
tree builds for the last rank, about twelve registers per leaf. No leaf is
added.

.. list-table::
   :header-rows: 1

   * - ECO leaves in run 10
     - Figure
   * - leaves
     - six, each a clkbuf_16 driving 11 registers of the last rank
   * - load
     - 41 to 53 fF
   * - latest arrival at ss, with the derates
     - 2.239 to 2.276 ns, against a clk_core mean of 2.593 ns
   * - load of one added register
     - 4.80 fF (2.43 fF clock pin, 2.37 fF wire)
   * - room within the 150 ps clock slew limit at tt
     - 109 registers, 70 needed (38 at ss, shown only)

Frozen items
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - In the ECO revision
   * - logic
     - proved equivalent to the frozen RTL. Cells may be resized, and
       buffers and delay cells added or removed.
   * - clock buffers, inverters and gates
     - same instance, master, placement, orientation and nets on the clock
       input and output pins
   * - SRAMs
     - same instance, placement and orientation
   * - die, core, rows and taps
     - unchanged
   * - power grid
     - unchanged straps and supply pins
   * - scan chains
     - the same chains, in the same order
   * - every other instance
     - at most 2,000 added, resized or moved

The bound and the frozen clock cells and SRAMs are checked by the revision
comparison script (``scripts/compare_revisions.py``) on the final DEF of each
revision. An instance is added when its name is found only in the ECO
revision, resized when it keeps its name and changes master, and moved when it
keeps name and master and changes place or orientation. Each instance counts
once. Removed instances are reported and not bounded. Filler and decap cells
are left out, because the ECO inserts them again, and taps are left out of the
count but must not change. Clock cells are the clock buffer, inverter and gate
cells on clock nets, and any other cell that drives a clock net. Clock nets are
the nets marked USE CLOCK and the nets reached from ``clk_core`` and
``clk_fabric`` through those cells. Any difference in a clock cell, an SRAM or
a tap fails the comparison, as does a file that cannot be read in full.

Antenna diodes count as added instances. For scale, the repair and antenna
stages of run 11c on run 10's routed database add 2,776 instances (2,706 of
them diodes), resize 283 and add four clock buffers beside far register clock
pins, which fails the comparison on both counts. The ECO therefore repairs
only the nets that it changes, and adds no clock buffer.

Two of the base's later closing rounds follow the ECO stage on its
extracted routes. They add the derivatives' repairs on the extracted routes
(80 MHz speed grade, Routing and repair) without the leaf split, so no clock buffer is added,
with the buffer of a net over 0.9 ns at ss placed half way from a strong
driver to its far loads, and they route again the nets routed over three
times their pins' half perimeter. The scan hops from the moved port
registers to their chains' next registers in the east are long nets of one
load behind wire buffers: a buffer at such a net's load would leave the
whole wire before its input, and half way splits it. In run 31 two of them,
routed about 2,000 um for pins 581 and 372 um apart, were 1.358 and 1.077
ns at ss before these repairs.

The ECO of release 1.0 (run 22) adds 715 instances, resizes 76 and moves 257,
1,048 in all by the comparison script's count and 1,013 by sign-off's, and
removes 256. Most of them are the port buffers, the diodes of its antenna
rounds and the cells that the legaliser moved to make room for them.

Scan chains
~~~~~~~~~~~

The moved port registers keep their places in their scan chains. The chains
are not stitched again, so their members, order and lengths (407 to 539 flops
in run 10) stay those of the base revision. The scan wires to and from a moved
register become longer. They are timed in the shift mode at 40 ns, and the
scan shift simulation of all eight chains is run on the ECO revision's
netlist.

Port budgets
~~~~~~~~~~~~

The budgets of both revisions are given in *funicular-tfb interface*, section
Port timing. They count from the clock edge at the block's clock pin, so the
clock insertion lies inside the block's share. The share below is the period
less the external delay and the 0.4 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, base
     - External delay, ECO
     - Block's share, base
     - Block's share, ECO
   * - ``pu_pos*``, ``pu_plane`` (input)
     - 45%, 6.000 ns
     - 55%, 7.333 ns
     - 6.933 ns
     - 5.600 ns
   * - ``turn_mark`` (input)
     - 45%, 6.000 ns
     - 45%, 6.000 ns
     - 6.933 ns
     - 6.933 ns
   * - ``ilk_ret`` (input)
     - 55%, 7.333 ns
     - 65%, 8.666 ns
     - 5.600 ns
     - 4.267 ns
   * - ``kick_*`` (output)
     - 55%, 7.333 ns
     - 65%, 8.666 ns
     - 5.600 ns
     - 4.267 ns
   * - ``ahb_*`` (input and output, clk_fabric at 20 ns)
     - 40%, 8.000 ns
     - 40%, 8.000 ns
     - 11.600 ns
     - 11.600 ns

An output path must reach its pin within the block's share, launch clock
insertion included. An input path gains the capture clock's insertion, so at
ss it must meet input delay + input path + setup + 0.4 ns <= period + capture
insertion, with the capture insertion early-derated. Cell figures below are
read from the kit's Liberty at ss_100C_1v60 (and ff_n40C_1v95 for hold) at a
clock slew of 0.1 ns, with the 5% late derate on the data path. Wire delay is
not included.

The kick outputs at 65% are derived as follows, for the slowest port register
(sdfrtp_4, kick_plane and kick_valid).

.. list-table::
   :header-rows: 1

   * - Step
     - ns
     - Source
   * - 35% of 13.333 ns
     - 4.667
     - 
   * - setup uncertainty
     - -0.400
     - 
   * - latest ECO leaf arrival
     - -2.276
     - run 10, sign-off's parasitics
   * - leaf delay added by twelve registers (56 fF on a clkbuf_16)
     - -0.063
     - Liberty, 0.060 ns x 1.05, an estimate without the leaf's wire
   * - clock-to-out, falling Q into 7.5 fF
     - -0.962
     - Liberty, 0.916 ns x 1.05
   * - output buffer (buf_4) into the 20 fF pin load and 2 fF of wire
     - -0.311
     - Liberty, 0.296 ns x 1.05
   * - left for the wires from register to buffer and buffer to pin
     - 0.655
     - 

The kick word registers are sdfrtp_1 in run 10 (0.717 ns x 1.05 = 0.752 ns
under the same load), which leaves them 0.21 ns more. A wire of a few tens of
microns costs picoseconds, so the budget holds while each port register and
its buffer stay beside the pin. A further buffer stage would cost about 0.3 ns
of the margin. Once the registers have joined, the latest ECO leaf may arrive
at up to about 2.99 ns before the margin is gone, which is close to the
specification's 3.0 ns insertion limit.

In release 1.0 (run 22) the six ECO leaves carry 22 or 23 registers each and
arrive at 2.053 to 2.224 ns at ss, and the worst kick output keeps 0.685 ns
of setup at ss (kick_word1[12], the flow's extraction), close to the margin
derived above. The interlock inputs keep 1.715 ns.

The interlock input at 65% is captured by a port register on the earliest ECO
leaf. Its early-derated arrival is about 2.03 ns (2.239 ns x 0.95 / 1.05, run
10), and the register's setup is 0.706 ns for a falling D at 0.2 ns slew
(sdfrtp_4, 0.328 ns rising). The input path from the pin to D may therefore
take 4.267 + 2.03 - 0.71 = 5.59 ns at ss, late-derated.

Hold sets the low end of the same path. Its minimum input delay is 0, and at
ff clk_core reaches the registers 0.900 to 1.091 ns after the pin (run 10,
every register). With the register's hold of -0.054 ns and the 0.05 ns hold
uncertainty, the early-derated input path must take at least 1.09 ns at ff. A
dlygate4sd3_1 delay cell takes about 0.39 ns at ff and 1.17 ns at ss, so each
nanosecond of hold delay at ff costs three at ss. In run 10 each ``ilk_ret``
input passes four such cells and the input buffer (buf_4), about 5.18 ns at
ss, which would leave 0.41 ns of the ECO budget before any wire. Three cells
and the buffer give 1.18 ns at ff and 3.95 ns at ss, both inside the bounds,
so the ECO repairs hold on these four inputs again for the moved registers.

The pickup inputs keep their pins and registers on the west edge. At 55%
their input path may take 5.600 ns plus the capture register's early
insertion less its setup. With run 10's earliest clk_core register (2.238 ns
with the late derate, 2.02 ns with the early one) and the sdfrtp setup of
0.71 ns, that is at least 6.92 ns. The turn marker and the AHB-Lite ports
keep their base budgets.

The ECO revision is signed off with a sign-off configuration of its own. It
has the specification's limits, the ECO revision's port budgets and a list of
the frozen items, and its netlist must prove equivalent to the frozen RTL.

Compact derivative
------------------

The compact derivative, configuration ``funicular_tfb_compact``, is the
released logic in a smaller outline for a chip that carries two instances.
Its netlist is the frozen RTL's, synthesised by the same script (FIR_TAPS 5,
nine SRAMs), and it is proved equivalent to the frozen RTL as the base is.
It has the ECO revision's pin plan and the final port budgets from its first
layout, and the constraints are the ECO revision's. Nothing in it is frozen,
so the floorplan, the clock trees and the power grid below are designed for
it. The flow builds it from its own block folder
(``flow/funicular_tfb_compact``, whose settings start from the base's) into
its own build folder with the shared flow library.

Die and core
~~~~~~~~~~~~

The rule is the base's with 65% in place of 46%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - standard-cell area with scan flops, and SRAM area
     - 286,026 and 2,560,846 um2
     - linked netlist, SRAM view
   * - core area at 65%
     - 4,379,510 um2, drawn 2,563.12 x 1,708.16 um (65.02%)
     - width = 1.5 x height, whole sites and rows
   * - core margins
     - 10.12 um west and east, 10.88 um south and north
     - as the base
   * - die
     - 2,583.36 x 1,729.92 um = 4.469 mm2
     - within the specification's 4.43 to 4.52 mm2

SRAM places
~~~~~~~~~~~

Four SRAMs abreast need 2,732 um, so the nine stand in three columns of
three. That leaves 514 um across the core for two channels between the
columns and 444 um up it for two spines between the rows. Port-0 data pins
lie on the LEF's bottom edge and its control pins (``clk0``, ``csb0``,
``web0``, ``addr0[8:2]``) on the west edge within 185 um of that corner, so
each macro is turned to put its data pins on a spine and its control pins on
a channel. Port 1 is idle, and its tied pins face the core's edges or the
east channel. The kit's LEF allows every orientation; only R0, MX, MY and
R180 are used.

The data flow sets the places. The pickups enter on the west edge at the
south spine, along which the four delay lines face each other from the west
and centre columns, with the vector sum between them and the AHB-Lite pins
at the west channel's south mouth. NOTCH closes the south spine at its
east end. Its output goes up the east channel to the FIR, whose four history
SRAMs face the north spine in the order of the history chain (history k is
written from history k - 1's read), so each link runs to a neighbour, and
the chain ends in the north-west beside the kick stage. The kick stage's
last rank and port registers sit in the west channel's north mouth under
the kick pins, so the FIR's output, the kick stage and its rank follow each
other in the north-west.

A first arrangement put the delay lines on the north spine and the FIR on
the south spine (run 23a). The kick stage, drawn both to the FIR in the
south and to its rank in the north, spread over both spines and the west
channel, and about 500 nets ran along the north spine past the west
channel's junction, against about 630 tracks; global routing ended with
2,142 tiles of overflow, most of them routes forced over the centre column's
SRAMs. The arrangement below puts the FIR, the kick stage and its rank on
one side of the middle row.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left (um)
     - Orientation
     - Pins
   * - ``u_dl0``
     - 10.12, 660.66
     - MY
     - data down to the south spine, control east to the west channel
   * - ``u_dl1``
     - 973.22, 660.66
     - R0
     - data down to the south spine, control west to the west channel
   * - ``u_dl2``
     - 10.12, 25.86
     - R180
     - data up to the south spine, control east to the west channel
   * - ``u_dl3``
     - 973.22, 25.86
     - MX
     - data up to the south spine, control west to the west channel
   * - NOTCH (``u_notch``)
     - 1890.14, 25.86
     - MX
     - data up to the south spine, control west to the east channel
   * - FIR1 (``u_fir.g_hist[1]``)
     - 1890.14, 660.66
     - MX
     - data up to the north spine, control west to the east channel
   * - FIR2
     - 1890.14, 1302.50
     - R0
     - data down to the north spine, control west to the east channel
   * - FIR3
     - 973.22, 1302.50
     - R0
     - data down to the north spine, control west to the west channel
   * - FIR4
     - 10.12, 1302.50
     - MY
     - data down to the north spine, control east to the west channel

The west and east columns are flush with the core's edges and the north row
with its top. The south row stands 14.98 um above the core's bottom edge, so
that its top edge (442.40 um) and the middle row's (1077.20 um) lie 0.8 um
above a multiple of the 6.9 um routing tile, as the base's rows do, and the
strip below it is wider than the 14 um under which rows get no taps.
The strip keeps its rows only in the channels' mouths: under the SRAMs one
rail has no met5 strap over it, and its met4 straps end at the SRAMs, so its
rails would be fed only from the channels, up to 845 um away. The floorplan
stage fails if a channel or a spine comes out under 200 um, and the
floorplan check fails if a port-0 data or control pin faces the core's edge
or another macro within 200 um.

Channels and spines
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Space
     - Extent (um)
     - Holds
   * - west channel
     - x 693.22 to 973.22 (280.00)
     - control pins of the six west and centre SRAMs, the south pins at its
       south mouth, the AHB-Lite front end at the south spine's junction,
       the kick stage, its last rank, the kick port registers and the kick
       pins at its north mouth, the clock trunks
   * - east channel
     - x 1656.32 to 1890.14 (233.82)
     - control pins of the three east SRAMs, NOTCH's output up to the FIR
   * - south spine
     - y 442.40 to 660.66 (218.26)
     - the delay lines' logic, the vector sum, the pickup pins on the west
       edge, NOTCH's logic
   * - north spine
     - y 1077.20 to 1302.50 (225.30)
     - FIR, the kick stage

Routing across an SRAM row can only pass through a channel, and routing along
a spine stays between two rows. A channel of width w offers w / 0.46 met2 and
w / 0.92 met4 tracks across a row, 3.26 tracks per um, less the met4 straps
(below); a spine of height h offers h / 0.68 met3 tracks at the global
router's 10% reserve and half of its h / 0.34 met1 tracks, 2.79 per um. The
counts of the nets that must cross come from the RTL's unit ports and from
the base's records:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Nets
     - Source
   * - AHB-Lite front end to the units: write data, data-phase index and
       strobes, read data back, handshake and snapshot words, resets, scan,
       two clock trunks (west channel, south mouth upward)
     - 151
     - base, run 13: the nets across the south row
   * - FIR output ``z_s10`` to the kick stage and the tag pipeline's copies
       (west channel, middle row)
     - about 60
     - RTL ports
   * - kick stage to its last rank and the port registers (west channel,
       north mouth)
     - 66 words, 70 ports
     - RTL ports
   * - delay-line write words from the west pins to the centre column
       (south spine)
     - 2 x 16
     - RTL ports, ``pos_s1``
   * - delay-line read words into the vector sum (south spine)
     - 4 x 16
     - RTL ports, ``dl_word``
   * - vector sum to NOTCH, NOTCH to FIR (south spine, east channel)
     - 16 and 16
     - RTL ports, ``x_s6``, ``y_s7``
   * - FIR history links and reads (north spine)
     - 3 x 32 links, 4 x 32 reads
     - RTL, history capture registers beside each SRAM

The west channel's largest load, the front end's 151 nets with the FIR and
kick nets beside them, about 280 in all, takes a third of its 913 tracks, and
the east channel's 50 or so a tenth of its 762. A spine carries its unit's
internal wires as well, which the port counts leave out, so the spines are
judged on the placed design. The west channel is the widest because its
mouths hold the front end (206 instances) and the kick's port registers and
rank (about 200 registers in rows under the pins).

Strips of 40 um beside the SRAM edges that carry control pins, for 200 um
from each data edge, carry soft placement blockages, so that the pins keep
their access; the west channel has such pins on both sides, the east
channel on its east side only. Kept clear over the whole channel width, the
channels pushed the kick stage and the FIR into the north spine at the west
channel's junction, and global routing overflowed there (run 23b).

On run 23c's global-route database the nets with pins on both sides of a
line, counted after buffering, were:

.. list-table::
   :header-rows: 1

   * - Line
     - Nets
     - Tracks
   * - north spine at the west channel's east side (x 973) and at the east
       channel (x 1,656)
     - 411 and 412
     - 629
   * - south spine at x 973 and x 1,656
     - 329 and 39
     - 609
   * - west channel at the north row's bottom edge (into the north mouth)
     - 264
     - 913
   * - west channel at the south row's top edge (out of the south mouth)
     - 170
     - 913
   * - across the middle row, both channels
     - 50
     - 1,675

Global routing had no overflow there (run 23c).

Units
~~~~~

- ``u_vs`` settles in the north spine between the delay lines' read pins,
  ``u_fir`` in the south spine, ``u_notch`` at the north spine's east end,
  each ``u_dl`` by its SRAM and ``u_ctrl`` where its tags go. The SRAM read
  capture registers are placed by plan 8 um outside each SRAM's read-data
  edge, as in the base.
- The kick stage's last rank is placed in rows 40 um deep under the kick pin
  zone, x 702 to 964 um in the west channel's north mouth. Each kick and
  interlock port register is placed by plan under its pin, 6 um inside the
  core's top edge, and each pickup and turn marker register 6 um inside the
  core's west edge beside its pin. The 66 kick registers (sdfrtp, 12.88 um
  wide) and their buffers need about 1,030 um of row under the 262 um zone,
  so the legaliser stacks them four to six rows deep, up to about 30 um
  under their pins. The rest of
  ``u_kick`` is not fenced and settles between the FIR and its rank.
- The register file is placed by function as in the base: the shadow bank by
  plan beside the active registers (DL_DELAY by the delay lines, VS_COEF by
  the vector sum, TURN_LEN and NOTCH_EN by ctrl and the notch, FIR_COEF by the
  FIR, KICK_GAIN and FINE_DELAY by the kick stage), the read multiplexer and
  the write enables free. The front end is not fenced, and settles in the
  west channel at the south spine's junction, 0.69 to 0.87 mm from the
  AHB-Lite pins' centre (run 23c, the register-group report), where the
  base's fence held it within 0.36 mm. A fence in the channel's south mouth
  (run 23e) held it at 0.37 to 0.52 mm but cost the read data 2 ns at global
  route (+0.032 against +2.002 ns): clk_fabric's tree balances the front end
  with the far shadow groups, and from the mouth its registers were clocked
  2.65 ns after the pin, against 1.7 to 2.0 ns at the junction. The placer
  also counts every blockage and tap of the core into a region's fixed
  area, so a fence beside the channel blockages had no free area and
  diverged (GPL-0304); run 23e took the strips out of the rows instead.
- Each idle SRAM port-1 input has its own tie cell beside the pin, as in the
  base.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Place
   * - west, met3
     - ``pu_pos0``, ``pu_pos1`` (bit 15 first), ``pu_plane``, ``turn_mark``,
       ``pu_pos2``, ``pu_pos3``
     - y 1087.2 to 1292.5, the north spine less 10 um at each end, at least
       2.0 um apart
   * - north, met2
     - ``kick_word0`` to ``kick_word3``, ``kick_plane``, ``kick_valid``,
       ``ilk_ret``, in the ECO revision's pin-order file's order
     - evenly over x 702 to 964 um (3.74 um pitch), the west channel's north
       mouth, in the west half of the die (its centre line is at 1,291.7 um)
   * - south, met2
     - ``scan_in``, AHB-Lite inputs, ``rst_fabric_n``, ``clk_fabric``,
       ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``scan_out``
     - x 703.2 to 963.2, the west channel's south mouth less 10 um at each
       side, at least 2.0 um apart (108 pins)

Pins stay in front of a channel or spine, since a pin in front of a macro
flush with the edge would have to route round it.

Power grid
~~~~~~~~~~

The 3% static drop of each rail is shared between the block and the chip's
top level, whose grid and bumps feed the block's edges, since the two drops
add. The block keeps 1% and leaves 2% to the top. Sign-off's ir group
takes the drop at its typical corner, 1.80 V, where 1% is 18 mV, so the
figures below are given against 1.80 V (an earlier text of this section gave
them against the slow corner's 1.60 V, where 1% is 16 mV; the measure that
binds is sign-off's).

The met5 straps (3.2 um wide, 40.8 um apart for each rail, horizontal) carry
the current from the west and east edges, where the supply is fed at every
strap end, as in the base. At the analysis power (160 mW in the base: 88 mW
of instances and 8 mW for each SRAM) each rail carries 100 mA, 2.4 mA on each
of its 42 straps. A strap loaded evenly along its 2,583 um and fed at both
ends drops I x R / 8 at its middle, with R = 0.0285 ohm/sq x 2,583 / 3.2 =
23.0 ohm: 6.8 mV, 0.38% of 1.80 V. The cells stand in the channels and
spines, about 1.5 mm2, rather than evenly, so a strap across a spine carries
about 3.8 mA and drops about 11 mV (0.61%); the SRAMs draw their 8 mW at
their rings, which the sign-off analysis counts.

The met4 straps only join the met1 rails to the met5 straps above them. A
rail (0.48 um wide, 0.26 ohm/um) is shared by two rows and carries their
cell current to the nearest met4 strap, about 146 nA per um at the cells'
88 mW over the 668,000 um of rows outside the SRAMs at 1.80 V, so at a
161.92 um pitch its worst point, 81 um from a strap, drops about
146 nA x 0.26 x 81^2 / 2 = 0.12 mV. Every fourth of the base's met4
straps is therefore kept (1.6 um wide, 161.92 um pitch), which frees three
quarters of their tracks in the channels, about 3 tracks a strap. The
estimated drop is about 0.6% (11 mV) against the block's 1% (18 mV). Sign-off's IR group
measured 0.95% on ``vccd1`` and 0.61% on ``vssd1`` (run 24). The worst node
lies in a row within 10 um of ``u_dl0``'s bottom edge at the west end of the
south spine: met4 straps stop 10 um short of an SRAM, so that row's rails
meet no strap under the macro and are fed along 680 um from the west
channel. The integration notes give the figures with the feed points.

Clock trees
~~~~~~~~~~~

The trees are built by the flow's clock stage with the base's levels and
limits. The clock pins are at the west channel's south mouth, and clk_core's
trunk runs up the west channel to the height of the registers' centre.

The kick stage's last rank and the 66 kick port registers hang on nine
ungated eco leaves (``clkbuf_16``, about 22 registers each) one stage higher,
on the region inverters, so that they are clocked ahead of the mean arrival.
The interlock port registers stay on the ordinary leaves, where the later
capture edge gives the 65% inputs more room.

The kick outputs at 65% leave 4.267 ns after the 0.4 ns uncertainty. The
figures below are the ECO revision's derivation (section Port budgets) for
the slowest port register, sdfrtp_4, with the eco leaf planned at 2.3 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - ns
     - Source
   * - 35% of 13.333 ns less the setup uncertainty
     - 4.267
     - 
   * - eco leaf arrival at ss
     - -2.300
     - plan, one stage above the 2.5 ns mean
   * - leaf delay added by 22 registers (80 to 100 fF on a clkbuf_16)
     - -0.111
     - Liberty, 0.063 ns for twelve registers and 0.026 to 0.048 ns more
       from 56 fF to 80 or 100 fF, x 1.05
   * - clock-to-out, falling Q into 7.5 fF, at the leaf's 0.17 ns slew
     - -0.995
     - Liberty, 0.948 ns x 1.05
   * - output buffer (buf_4) into the 20 fF pin load
     - -0.311
     - Liberty, 0.296 ns x 1.05
   * - left for the wires from register to buffer to pin
     - 0.550
     - 

The registers sit within about 30 um of their pins, so the wires cost
picoseconds, and the leaf may arrive up to about 2.85 ns before the margin
is gone.

In run 24 the nine leaves carry 12 to 15 registers each and arrive at about
2.15 ns at ss against a 2.55 ns mean (the flow's final report), and the kick
outputs keep +0.459 ns at ss at sign-off, the block's worst setup slack.
clk_core reaches its registers 2.041 to 2.862 ns after the pin at ss with
sign-off's parasitics, against the 3.0 ns limit, and clock slew is 138.8 ps
at most at tt.

AHB-Lite read budget
~~~~~~~~~~~~~~~~~~~~

The read data's 11.6 ns inside the block (section AHB-Lite budgets) pays the
data-phase register's clock insertion and clock-to-output, the select wires
out to each shadow group's part of the read multiplexer, the group's
multiplexer, and the wire back to the pins. In the base the farthest group
(FINE_DELAY) lay 2.30 mm from the pins, and the read path took 11.58 ns at
sign-off (+0.0175 ns, run 22). Each millimetre of distance costs about
1.6 ns of that path, 0.8 ns each way buffered, so the path holds 0.3 ns of
margin with its farthest group up to about 2.1 mm from the pins.

With the front end at the west channel's south mouth, every group lies
closer: FIR_COEF by the FIR in the south spine about 0.3 to 1.2 mm away,
KICK_GAIN and FINE_DELAY by the kick stage up the west channel about 0.6 to
1.6 mm, VS_COEF and DL_DELAY along the north spine about 0.9 to 1.8 mm, and
TURN_LEN and NOTCH_EN by ctrl and the notch up to about 2.2 mm (NOTCH's
group, at the far end of the north spine). On run 24's final database
(``scripts/register_groups.py``, distances from the AHB-Lite pins' centre)
the groups lie at 0.57 to 0.82 mm (DL_DELAY), 0.59 to 0.87 mm (VS_COEF), 1.09
to 1.30 mm (FIR_COEF), 0.85 to 1.23 mm (KICK_GAIN), 1.70 to 1.76 mm
(FINE_DELAY), 1.08 to 1.13 mm (TURN_LEN) and 1.09 mm (NOTCH_EN, whose shadow
registers sit by their active registers in ctrl, not by NOTCH); the read
multiplexer's cells spread from 0.04 to 1.73 mm, median 0.89 mm. The read
data keeps +1.68 ns at ss on the flow's extraction, against +0.02 ns in the
base. The report fails when a group lies beyond 2.1 mm.

Scan chains
~~~~~~~~~~~

The eight chains are those of the base plan, seven on clk_core and one on
clk_fabric, balanced within 10% and stitched by location after the first
placement; they are shifted at 25 MHz. The scan shift simulation of all
eight chains runs on the compact's final netlist.

80 MHz speed grade
------------------

The speed grade, configuration ``funicular_tfb_grade80`` (revision
``grade80``), is the compact derivative's frozen logic, die and pins at a
12.5 ns clk_core period: 40 M slots/s at two cycles a slot, for a ring with
25 ns bunch spacing. The chip's top places either the compact derivative or
the grade in the same slot. Nothing functional changes; the bench runs every
scenario at 12.5 ns on its own vectors (section Vectors per clk_core period)
and sign-off takes power from the 12.5 ns workload. The flow builds the
grade from its own block folder (``flow/funicular_tfb_grade80``, whose files
read the compact's and hold only the grade's changes) into its own build
folder with the shared flow library. The released base, ECO revision and
compact derivative are unchanged by it.

Period-bound files
~~~~~~~~~~~~~~~~~~

Two files carry the period, and both are generated by
``scripts/grade_files.py`` from the compact's, so that the grade's budgets
have one source: the design file ``design_grade80.json`` (clk_core at
12.5 ns, the grade's flow entry) and the functional constraints
``constraints/funicular_tfb_grade80_func.sdc`` (the compact's final port
budgets as percentages of ``core_period``, with ``core_period`` 12.5 and a
header that says so). Scan shift keeps the compact's constraints (40 ns).
``make check`` fails when either differs from what the script writes.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

clk_core 12.5 ns in the functional mode, clk_fabric 20 ns, every clock 40 ns
in scan shift; setup uncertainty 0.4 ns and hold 0.05 ns; the corners,
derates, insertion limit (3.0 ns at ss), clock slew limit (150 ps at tt),
layers (signals on met1 to met4) and cell ceiling are the compact's. The
budgets count from the clock edge at the block's pin, so the insertion lies
inside each share.

.. list-table::
   :header-rows: 1

   * - Ports or paths
     - External delay
     - Block's share after the 0.4 ns uncertainty
     - Compact at 13.333 ns
   * - register to register (clk_core)
     - none
     - 12.100 ns, edge to edge, less the capture register's setup
     - 12.933 ns
   * - ``pu_pos*``, ``pu_plane`` (input)
     - 55%, 6.875 ns
     - 5.225 ns
     - 5.600 ns
   * - ``turn_mark`` (input)
     - 45%, 5.625 ns
     - 6.475 ns
     - 6.933 ns
   * - ``ilk_ret*`` (input)
     - 65%, 8.125 ns
     - 3.975 ns
     - 4.267 ns
   * - ``kick_*`` (output)
     - 65%, 8.125 ns
     - 3.975 ns
     - 4.267 ns
   * - AHB-Lite, of clk_fabric's 20 ns
     - 40%, 8.000 ns
     - 11.600 ns
     - 11.600 ns
   * - every port in scan shift, of 40 ns
     - 50%, 20.000 ns
     - 19.600 ns
     - 19.600 ns

Throughput is 1000 / (12.5 x 2) = 40.0 M slots/s, the specification's
minimum exactly; the latency stays 15 clk_core cycles (at most 16), 187.5 ns.
The grade therefore serves a bunch clock of at most 40.000 MHz, with
clk_core at most 80.000 MHz. A ring whose nominal 25 ns spacing comes from
an RF that gives a faster bunch clock (40.08 MHz from 400.8 MHz, for
example) is outside the grade's range (review G-8).
Every crossing keeps its 12 ns bound (section Clock-domain crossing bound),
below the 12.5 ns period.

Logic and synthesis
~~~~~~~~~~~~~~~~~~~

The RTL is the frozen one (FIR_TAPS 5, nine SRAMs). The grade has its own
synthesis run, at a 12.5 ns target. The synthesis script maps the logic with
ABC for the least delay, then recovers area without lengthening the longest
path; its ABC script takes no required time, so the period does not enter
the mapping, and the grade's netlist is the compact's, byte for byte, with
the same 43,705 cells from synthesis (34,000 estimated) and the same scan
chains. The 12.5 ns target acts through the physical repair, which the
flow's stages run against the grade's constraints. Sign-off's equiv and rtl
groups prove the grade's netlists against the frozen RTL as for the others.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The die (2,583.36 x 1,729.92 um), the pin places and order, the power pins,
the three SRAM columns, the channels, spines and blockages are the
compact's, read from its floorplan file. The grade adds halo feeds to the
grid.

The block keeps 1% of each rail's 3% static drop and leaves 2% to the top,
whose grid was planned for it (section Power grid of the compact
derivative); for the grade this 1% is the locked limit. Sign-off's ir group
takes the drop at its typical corner, 1.80 V, where 1% is 18 mV. At
80 MHz the compact's layout dropped 18.3 mV (1.0146%) on vccd1 (run 26), all
51 nodes over 1% in one row under ``u_dl0``'s south edge at the west core
edge. The met4 straps stop 10 um short of an SRAM, so the rows in that halo
meet no strap along the SRAM's 683 um: beside a centre-column SRAM their
rails are fed from both channels, beside an SRAM flush with the core's west
or east edge only from the channel, 680 um away. A rail (0.26 ohm/um) loaded
evenly at about 146 nA/um (section Power grid of the compact derivative)
drops I L^2 / 2 over a length L fed from one end, about 8.8 mV at 680 um,
and I L^2 / 8 fed from both, about 2.2 mV. So each
halo band of an SRAM flush with a core edge (eight bands: both of
``u_dl0`` and ``u_fir.g_hist[1]``, the top of ``u_dl2`` and ``u_notch``, the
bottom of ``u_fir.g_hist[2]`` and ``u_fir.g_hist[4]``) gets one met4 stub a
rail (1.6 um wide) at its outer end, from the nearest met5 strap of the rail
outside the SRAM to the band's last rail, with a via stack on every rail it
crosses. The stubs keep 5 um from every SRAM signal pin on the edge, and the
grid elsewhere is the compact's. The flow's floorplan stage lists the stubs
(``halo_feeds.txt``).

Clock trees and kick outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees follow the compact's plan: clk_core's insertion at most 3.0 ns at
ss, clock slew at most 150 ps at tt; the kick stage's last rank and the 66
kick port registers on nine eco leaves one stage above the other leaves.
Sign-off requires the port registers' clock arrivals within
max(3% of the period, 0.5 ns) = 0.5 ns of the clock's mean arrival, so with
the compact's mean of 2.554 ns the kick leaves may arrive no earlier than
2.054 ns; they arrived at 2.144 to 2.206 ns on the compact's layout (run 26).

The kick outputs at 65% leave 3.975 ns. The leaf arrivals below are those
measured on the compact's layout (run 26), which already carry the leaves'
registers, and the port register drives only its output buffer and a scan
successor beside it:

.. list-table::
   :header-rows: 1

   * - Step
     - ns
     - Source
   * - 35% of 12.5 ns less the setup uncertainty
     - 3.975
     - 
   * - eco leaf arrival at ss, with its registers
     - -2.206
     - run 26, the latest kick leaf on the compact's layout
   * - clock-to-out of an sdfrtp_1 into about 10 fF (buffer input and a
       neighbouring scan successor)
     - -0.811
     - Liberty, x 1.05
   * - output buffer (buf_4) into the 20 fF pin load
     - -0.332
     - Liberty, x 1.05
   * - left for the wires from register to buffer to pin
     - 0.626
     - 

A port register whose scan successor lies far away drives that wire too.
On the compact's layout the worst one drove 49 fF toward a successor 267 um
away, which took 1.130 ns from clock to output and slowed its buffer to
0.506 ns, and the kick outputs kept +0.168 ns at 12.5 ns (review G-5). The
chains are ordered by location after the first placement, and in the
compact the port registers were placed under their pins only after that,
so their successors were wherever the first placement had put them. The
grade places its port registers and the kick stage's last rank before the
chains are ordered, so that each successor is a neighbour under the same
pins. Earlier leaves give at most 0.15 ns, down to the window's floor of
2.054 ns.

Routing and repair
~~~~~~~~~~~~~~~~~~

The nets from NOTCH's logic in the south spine to its output registers and
the FIR in the north spine go round ``u_fir.g_hist[1]`` by the east
channel, and their shortest detours hug the SRAM's west edge, where met2 is
full at the north-west corner. Global routing then put whole runs on met4,
one over in a column of tiles, while the channel was nearly empty, so the
two routing tiles beside that edge keep half their met2 and met4 tracks and
the detours spread into the channel. Global routing counts every met3 track
(the base holds 10% back): on the mended RTL the grade's first global route
was one track over in 10 tiles with them held back, and the repair's
incremental routes stalled against the overflow. With every met3 track
counted, the detailed router still takes some nets three to four times
their pins' distance; the repair rounds route them again and the closing
rounds' repairs on the extracted routes (below) mend their slew.

The closing rounds of the compact and the grade leave buffer removal, pin
swaps and gate cloning out of their timing repair, and the compact's second
and third rounds leave timing repair out while setup and hold meet the
closing floors: those moves crashed the router's database callbacks
(OpenROAD 26Q2) on databases that an earlier round had routed again.

Their electrical repair buffers by the placement's estimate of a net as
well, so on the routed database it leaves nets whose extracted wire is far
longer, and it does not look at clock leaves. Each closing round of the
compact and the grade therefore adds two repairs on the extracted routes:
before the electrical repair, a register leaf whose worst sink slew at ss
is over 0.225 ns (141 ps at tt, by the 1.59 ratio of the two corners on the
compact's leaves) gets a second leaf buffer of the same master on the same
input net, which takes the half of its registers beyond the middle of the
leaf's longer side, so that both halves keep the tree's number of stages;
after it, every signal net over 0.9 ns at ss gets a ``buf_16`` that takes
all its loads, beside its driver, or at the loads' centre where the driver
is itself a buffer or inverter of size 8 to 16 and the loads lie more than
50 um from it. The compact's closing rounds also route again the nets
routed far round, as the grade's repair rounds do.

In the grade a clock branch spans at most 600 um of its regions' pins.
With the base's 900 um, clk_fabric's first branch drove the FINE_DELAY
gates' region in the east channel together with two regions west of
``u_dl1`` and sat between them at the SRAM's north edge, in the most crowded
tiles of the channel above it, and global route took its net and the
spine's round the south channel (2,650 and 2,332 um for pins 892 and 559 um
apart), which put those registers 0.81 ns after clk_fabric's mean at ss
against the 0.6 ns port skew bound. With 600 um the east region has a branch
of its own beside the spine.

The repair after detailed routing buffers by the placement's estimate of a
net, so it does not see a net that the router took far round; two such nets
in the grade's first build broke the 1.0 ns slew limit at ss. Every repair
round of the grade therefore routes again any signal net routed over three
times its pins' half perimeter and over 300 um. A net round an SRAM's far
side routes about twice that distance and is left alone.

The repair runs against the 12.5 ns constraints at every stage. On the
compact's netlist it closed the register paths of run 26 by sizing after
the clock tree. A placement that put each FIR tap's coefficient registers
beside its multiplier shortened the placed paths but crowded the north
spine at global route, and is not used.

What the compact's layout gave at 12.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on the compact's routed layout with sign-off's parasitics at a
12.5 ns period (run 26), as the starting point of the grade:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack at ss, 12.5 ns
     - Cause or margin
   * - register to register
     - -0.270 ns (8 endpoints, TNS -0.598 ns)
     - 7 in u_fir, plane_s7 selects into the tap products, 1 in u_vs; 21 to
       24 logic stages, about 1% wire delay; about 2.6 ns from the clock to
       the first logic gate through the select's fanout buffers
   * - kick outputs
     - +0.168 ns
     - output stage (above)
   * - pickups and turn marker
     - +0.764 ns
     - mostly hold padding on the input side
   * - interlock inputs
     - +1.500 ns
     - 
   * - SRAM read capture and SRAM inputs
     - +4.862 and +3.532 ns
     - not at risk; estimates, since the SRAM's only view is typical,
       derated by 10%
   * - AHB-Lite
     - +1.681 ns
     - clk_fabric, unchanged
   * - scan shift, setup
     - +4.125 ns
     - unchanged
   * - hold at ff, functional and shift
     - +0.085 and +0.090 ns
     - unchanged by the period
   * - power, typical
     - 161.61 mW
     - standard cells 49.61 mW; the SRAMs' 40.00 mW is an estimate from
       their typical-only Liberty; 9 x 8 mW at the drop analysis
   * - static drop, vccd1 and vssd1
     - 1.0146% and 0.643%
     - the row under ``u_dl0`` (above)

The grade's figures come from its own layout and sign-off run; the README
and the run records give them with their runs.
