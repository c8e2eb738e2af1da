Clock and reset plan
====================

The adapter has eight clock domains, all asynchronous to each other, and two
more PLL outputs that only drive forwarded clocks at the pins. Four domains
come from the PLLs, two from the ports' forwarded clocks through edge-clock
dividers, one from the back-end input bus's forwarded clock, and the core from
PLL C. Data crosses between domains only through gray-pointer async FIFOs,
single control bits through two-flop synchronizers, and multi-bit control
through a request and acknowledge handshake. Every crossing is a row of
``flow/crossings.tsv``, and ``make check-crossings`` extracts every path
between two clocks from the synthesized netlist and fails on any path without
a row.

Clocks
------

================ ========== =================================================== ===================================== ===========
Domain           Frequency  Source                                              Buffer                                Net
================ ========== =================================================== ===================================== ===========
core             90 MHz     PLL C CLKOP                                         DCCA, primary network                 clk_core
rx_a             125 MHz    port_a_rx_clk (PCLKT7_0, 250 MHz), CLKDIVF /2       ECLKSYNCB, edge clock 7, then DCCA    clk_rx[0]
rx_b             125 MHz    port_b_rx_clk (PCLKT2_0, 250 MHz), CLKDIVF /2       ECLKSYNCB, edge clock 2, then DCCA    clk_rx[1]
tx_a             125 MHz    PLL L CLKOP (250 MHz), CLKDIVF /2                   ECLKSYNCB, edge clock 7, then DCCA    clk_tx[0]
tx_b             125 MHz    PLL R CLKOP (250 MHz), CLKDIVF /2                   ECLKSYNCB, edge clock 2, then DCCA    clk_tx[1]
sram             125 MHz    PLL R CLKOS                                         DCCA                                  clk_sram
beo              133.33 MHz PLL B CLKOP                                         DCCA                                  clk_beo
bei              133 MHz    bei_clk on PCLKT0_0                                 DCCA                                  bei_clk
sram_forward     125 MHz    PLL R CLKOS2, 4.0 ns behind CLKOS                   DCCA, to sram_clk only                clk_sram_forward
beo_forward      133.33 MHz PLL B CLKOS, 3.75 ns behind CLKOP                   DCCA, to beo_clk only                 clk_beo_forward
================ ========== =================================================== ===================================== ===========

The edge clocks run the IDDRX2F and ODDRX2F gearboxes at 250 MHz, and their
CLKDIVF outputs are the 125 MHz link domains. nextpnr puts the ten DCCA
buffers in itself. ``flow/clock_sources.tsv`` names each domain's source as
the crossing check traces it: a PLL output, or an input pin, followed through
DCCA, ECLKSYNCB, the edge-clock buffer and CLKDIVF. A clock that reaches a
register through logic, or from any other source, fails the check. The
targets are in ``flow/clocks.tsv``.

PLL settings
~~~~~~~~~~~~

The reference is a 100 MHz oscillator (assumed) on ref_clk. With feedback
from CLKOP, the ECP5 PLL gives
f(CLKOP) = f(in) x CLKFB_DIV / CLKI_DIV, f(VCO) = f(CLKOP) x CLKOP_DIV and
f(CLKOSn) = f(VCO) / CLKOSn_DIV. The VCO must stay within 400 to 800 MHz and
the output within 3.125 to 400 MHz (ECP5 and ECP5-5G Family Data Sheet,
sysCLOCK PLL Timing). We take the phase detector range as 3.125 to 400 MHz,
which is assumed from the limits the open-source PLL calculator applies.

A phase offset is set in VCO periods by CPHASE and in eighths of a VCO period
by FPHASE. Zero phase is CPHASE = DIV - 1, so an output delayed by N whole VCO
periods has CPHASE = DIV - 1 + N.

========= ========== ======== ========= ========= ====================== ==========================
PLL       Site       CLKI_DIV CLKFB_DIV PFD       VCO                    Outputs
========= ========== ======== ========= ========= ====================== ==========================
C (core)  lower left 10       9         10 MHz    90 x 7 = 630 MHz       CLKOP /7 = 90 MHz
L         upper left 2        5         50 MHz    250 x 2 = 500 MHz      CLKOP /2 = 250 MHz (tx_a)
R         upper      2        5         50 MHz    250 x 2 = 500 MHz      CLKOP /2 = 250 MHz (tx_b),
          right                                                          CLKOS /4 = 125 MHz (sram),
                                                                         CLKOS2 /4 = 125 MHz,
                                                                         +4.0 ns (SRAM clock out)
B         lower      3        4         33.33 MHz 133.33 x 5 = 666.7 MHz CLKOP /5 = 133.33 MHz (beo),
          right                                                          CLKOS /5 = 133.33 MHz,
                                                                         +3.75 ns (beo_clk out)
========= ========== ======== ========= ========= ====================== ==========================

The phase values are:

* PLL R CLKOS2: the VCO period is 2.0 ns, so 4.0 ns is two periods,
  CPHASE = 3 + 2 = 5, FPHASE = 0. FPHASE can trim it in 0.25 ns steps.
* PLL B CLKOS: the VCO period is 1.5 ns, so 3.75 ns is 2.5 periods,
  CPHASE = 4 + 2 = 6, FPHASE = 4. The trim step is 0.1875 ns.

The reasons for both offsets are in the I/O timing note. tx_b and sram come
from the same VCO, but the CLKDIVF of tx_b starts at an arbitrary VCO edge, so
we treat them as asynchronous like every other pair.

ref_clk sits on AD1, the lower-left PLL's dedicated input (LLC_GPLL0T_IN).
nextpnr accepted ref_clk driving CLKI of all four PLLs with no cascade and no
global buffer. In the bitstream PLL C takes it on its REFCLK0 input, and the
other three through fabric routing into their reference selectors (PLLREFCS).
This routing was read from the configuration arcs and has not been confirmed
on hardware. It adds delay and some jitter to the three far references. No
phase relation between PLLs is needed, so the delay does not matter. The
added jitter is not budgeted.

The PLLs are pinned to their corners with ``BEL`` attributes in
``rtl/io/clock_reset.sv``, because the transmit edge clocks of banks 7 and 2
can only be driven by the PLL on the same side.

Edge clocks
~~~~~~~~~~~

Each port bank uses both of its edge clocks and two of the device's four
CLKDIVF, so all four CLKDIVF are used.

====== ===================== ================= ============== ===============
Bank   ECLK0 (transmit)      ECLK1 (receive)   Divider        Gearing
====== ===================== ================= ============== ===============
7      PLL L CLKOP 250 MHz   port_a_rx_clk     CLKDIVF /2 x 2 ODDRX2F, IDDRX2F
2      PLL R CLKOP 250 MHz   port_b_rx_clk     CLKDIVF /2 x 2 ODDRX2F, IDDRX2F
====== ===================== ================= ============== ===============

The ECLK numbers are the ones nextpnr chose. The transmit forwarded clock
comes from the transmit edge clock through an ODDRX2F and a fixed DELAYG, so
no third edge clock is needed. Transmit runs from a local PLL, so a port
whose receive clock stops can still send.

Resets
------

Every domain has its own reset, asserted asynchronously and released on the
second edge of its own clock (``io_reset_sync``). The synchronizer flops
start at 1, so a domain is in reset from power-up even before reset_n is seen.
A domain without a running clock stays in reset, because its synchronizer
releases only on clock edges.

============ ======= ====================================== =============================================== =======================================
Reset        Domain  Synchronizer                           Asserted by                                     Released
============ ======= ====================================== =============================================== =======================================
rst_core     core    ``clocks.core_reset_sync``             reset_n low, or PLL C, R or B not locked        second core edge after the cause ends
rst_core_pin core    ``clocks.pin_reset_sync``              reset_n low                                     second core edge after reset_n rises
rst_sram     sram    ``clocks.sram_reset_sync``             as rst_core                                     second sram edge
rst_beo      beo     ``clocks.beo_reset_sync``              as rst_core                                     second beo edge
rst_bei      bei     ``clocks.bei_reset_sync``              as rst_core                                     second bei edge
rst_bei_bus  bei     ``clocks.bei_bus_reset_sync``          as rst_bei, or the bei watchdog sees no clock   second bei edge after the clock returns
rst_rx_x     rx_x    ``clocks.ports[p].rx_reset_sync``      reset_n low, or the port's link reset           after the core side is in reset, below
rst_tx_x     tx_x    ``clocks.ports[p].tx_reset_sync``      reset_n low, or the port's link reset           after the core side is in reset, below
port reset   core    a flop, ``port_core_reset``            the port's sequencer, first                     last, once rx and tx report release
============ ======= ====================================== =============================================== =======================================

All four PLLs are reset while reset_n is low. After reset_n rises the free
domains leave reset independently, each on its own clock, while the port
domains wait for their sequencers. rst_bei_bus resets only the bei_stop
output flop of ``backend_io``, which holds bei_stop high. rst_core_pin resets only
the PLL loss counts in the register unit, so that they outlive the adapter
reset a loss causes. The back-end unit keeps its own bei reset (rst_bei),
because resetting one side of its crossings while the core side runs would
corrupt their pointers.

Port reset sequence
~~~~~~~~~~~~~~~~~~~

A port reset covers the port's rx and tx domains, its core-side logic and both
sides of every crossing it owns. It is run by ``port_reset_sequencer`` in the
core domain, one per port. Each step below lasts 8 core cycles unless it waits
for a condition.

1. The core-side port reset (port_core_reset) is asserted.
2. The link reset is asserted, which resets the rx and tx domains.
3. The sequencer waits until the reset request is gone, the receive clock is
   present and the transmit PLL is locked.
4. The edge clocks are restarted (below).
5. The link reset is released. The sequencer waits until both the rx and the
   tx domain report, through two-flop synchronizers, that their resets have
   been released.
6. The core-side reset is released and port_ready rises.

So the core side is reset first and released last, and no FIFO pointer or
toggle synchronizer changes while its other side runs. The PLL lock of the
transmit PLL reaches the tx domain only through this sequence, so a lost lock
also resets the core side first. Between the loss of lock and the tx reset,
the tx domain runs for about 11 core cycles (two to synchronize the lock, one
to react and eight in step 1) on an unlocked clock.

Edge-clock restart
~~~~~~~~~~~~~~~~~~

The gearing only works if CLKDIVF and the IDDRX2F or ODDRX2F start in step
with the edge clock. Step 4 above therefore runs from the core clock, because
the port clock cannot be trusted at that point:

1. ECLKSYNCB STOP is asserted, which stops the edge clock glitch-free.
2. CLKDIVF RST and the gearbox RST are asserted.
3. RST is released while the edge clock is still stopped.
4. STOP is released.

These signals come from flops of the sequencer (``rx_eclk_stop``,
``rx_divider_reset``, ``tx_eclk_stop``, ``tx_divider_reset``). Each of the four
steps is a sequencer state that lasts ``STEP_CYCLES`` + 1 core cycles, the
eight counted cycles and the cycle of the transition, so one change of STOP or
RST leaves the sequencer 9 core cycles (100 ns) after the one before. RST
changes only while the edge clock and its divided clock are stopped, so the
gearbox and divider resets are not synchronized in their own domain. The
receive edge clock is restarted on every port reset. The transmit edge clock
is restarted only after power-up or after its PLL has lost lock, so that a
receive-side fault does not stop the clock the peer receives.

A reset request, a lost receive clock or a lost transmit lock during a
restart sends the sequencer back to step 1 of the port reset. We keep the
restart's order at the pins in that case too:

* RST is released on the first core edge of step 1, while STOP stays asserted
  until step 1 ends 8 core cycles later. The divider and the gearboxes
  therefore leave reset with their edge clock stopped, and RST and STOP never
  fall on the same core edge.
* The transmit restart flag is set at power-up and whenever the transmit PLL
  is unlocked, and it is cleared only when the STOP release of a transmit
  restart has run its full step. A transmit restart that was cut short,
  including one cut short after STOP had already fallen, is run again in full
  on the next pass. The receive edge clock is restarted on every pass anyway.

The link reset stays asserted throughout, so the domains behind the edge
clocks are in reset until the restart has completed. RST rises at least 8 core
cycles after STOP, and STOP falls at least 8 core cycles after RST, on the
normal path and after an interruption alike.

An adapter reset (rst_core) is the exception. It clears both flops
asynchronously, so STOP and RST fall together and their order at the pins
rests on the routed delays. The sequencer leaves that reset with the transmit
restart flag set, and both edge clocks are restarted in full before the link
is released.

``tb_clock_reset`` (``make test-io``) cuts a transmit restart of port A short
in each of the four steps, once by a reset request, once by a stopped receive
clock and once by a lost PLL L lock. It checks both gaps of 8 core cycles for
every restart, at the STOP and RST pins of the primitive models for port A's
transmitter and at the sequencer outputs for the other three edge clocks, and
it checks that a port is ready again only after a completed restart. Port B's
lock (PLL R) is not taken away there, because its loss is an adapter reset.

Loss of lock
~~~~~~~~~~~~

Each PLL's LOCK output goes into its own reset synchronizer on the core clock,
which is set at once when lock drops and cleared on the second core edge after
it returns. The synchronizer holds the unlocked state even while PLL C itself
is unlocked and the core clock is stopped. A rising edge of that state, taken
under rst_core_pin, is a one-cycle loss strobe, and the register unit counts
it in ``PLL_LOSSES`` and shows the lock state in ``CLOCK_STATE``. A loss of
PLL C is counted on the first core edge after lock returns.

The actions follow the specification's reset table:

* PLL C, R or B: the adapter fault above resets every domain but the port
  link domains, which the port reset sequencers reset as part of the core
  reset. Each domain is released by its own clock once lock is back.
* PLL L: the lock goes to port A's sequencer only, through a two-flop
  synchronizer, so port A is reset alone. Port B and the shared domains run
  on. PLL R's lock reaches port B's sequencer the same way.

Clock watchdogs
~~~~~~~~~~~~~~~

``clock_monitor`` divides a watched clock by 8 in its own domain and follows
the result in the core domain through a two-flop synchronizer. After 64 core
cycles (711 ns) without an edge the clock is absent, which meets the 1 us
detection figure of the architecture, and it is present again after 16 edges
(0.48 us at 133 MHz). The monitor's divider has no reset, because its clock
may be absent while everything else is in reset. There are three monitors:

* rx_a and rx_b: port_rx_clock_present goes to the link supervisor, which
  aborts the port's exchanges and requests the port reset.
* bei: bei_clock_present goes to the register unit and, inverted, into
  rst_bei_bus, so bei_stop is forced high at the pin without a clock.

Crossings
---------

The table below is ``make crossings-table``, which prints
``flow/crossings.tsv``. A row names the launching and capturing clocks, the
synchronizer and two name patterns, one for the launching register and one
for the capturing one. ``pin`` launches from an input pin, and ``pll_lock``
from a PLL's LOCK output. The check matches each path to the first row whose
clocks and patterns fit. A path into an asynchronous reset or a clock-control
pin matches only a reset_sync or sequenced row, and every other path only the
other kinds.

Kinds and bounds
~~~~~~~~~~~~~~~~

Each kind has a structure that the check requires in the netlist and a bound
that it applies to the routed delays. T(to) is one period of the capturing
clock at its target in ``flow/clocks.tsv``, and T(core) is 11.11 ns. Arrival
times include the clock insertion of both ends where the sign-off gives it.

================= ========================================================== =====================================================
Kind              Structure in the netlist                                   Bound in the routed design
================= ========================================================== =====================================================
gray_pointer      each capturing flop takes exactly one register, no logic   skew across the row (latest max arrival minus
                                                                             earliest min arrival) at most T(to)
fifo_data         storage read in the capturing domain, any logic            skew across the row at most T(to)
fifo_memory       an EBR written on one clock and read on the other          none, the path is inside the EBR
two_flop          the first stage takes exactly one register, no logic       max at most T(to)
async_input       the first stage takes a pin                                I/O timing note
handshake_control as two_flop, for the request and acknowledge toggles       max at most T(to)
handshake_data    each capturing flop takes exactly one held register        max at most 2 T(to)
reset_sync        asynchronous reset pins of a chain of flops whose head     release path max at most T(to)
                  takes a constant
sequenced         ECLKSYNCB STOP, CLKDIVF RST, gearbox RST, from one flop    max at most T(core)
source_sync       a pin captured on its own forwarded clock                  I/O timing note
================= ========================================================== =====================================================

A gray pointer can be sampled with at most one bit in change only if its bits
arrive within one capturing period of each other, hence the skew bound. Under
a handshake the held data is stable from the request toggle until the
acknowledge returns, and the target loads it no earlier than two target
edges after the toggle is seen, so its path must be shorter than two periods.
A first stage whose input mixes two registers can capture a value that
neither source ever held, which the single-register rule excludes.

The sequencer asserts RST 9 core cycles after STOP, and it launches every
other change of STOP or RST at least 8 core cycles after the last change of
the other signal (see the edge-clock restart above). The steps keep their order at
the primitives if every path arrives well before the next change is
launched, with time left for ECLKSYNCB to stop or restart the edge clock. We
bound each sequenced path at one core period (11.11 ns, clock insertion of
both ends included). That leaves 8 core periods (88.9 ns, 22 cycles of the
250 MHz edge clock) for the stop to take effect before RST moves. The stop
latency of ECLKSYNCB is not in the Trellis database, and we assume it is a
few edge-clock cycles.

Table
~~~~~

================================= ======== ==== ================= ============== =====================================================
Row                               From     To   Synchronizer      Bound          Crossing
================================= ======== ==== ================= ============== =====================================================
a_receive_write_pointer           rx_a     core gray_pointer      skew <= T(to)  port A receive buffer, write pointer
a_receive_read_pointer            core     rx_a gray_pointer      skew <= T(to)  read pointer, for buffer room and credits
a_receive_memory                  rx_a     core fifo_memory       in the EBR     bulk beats, 1,024 x 68 in 4 EBR
a_priority_receive_write_pointer  rx_a     core gray_pointer      skew <= T(to)  priority receive FIFO, write pointer
a_priority_receive_read_pointer   core     rx_a gray_pointer      skew <= T(to)  read pointer
a_priority_receive_memory         rx_a     core fifo_memory       in the EBR     priority words, 512 x 34 in 1 EBR
a_bulk_transmit_write_pointer     core     tx_a gray_pointer      skew <= T(to)  bulk transmit FIFO, write pointer
a_bulk_transmit_read_pointer      tx_a     core gray_pointer      skew <= T(to)  read pointer
a_bulk_transmit_data              core     tx_a fifo_data         skew <= T(to)  bulk beats, 16 x 76 in LUT RAM
a_priority_transmit_write_pointer core     tx_a gray_pointer      skew <= T(to)  priority transmit FIFO, write pointer
a_priority_transmit_read_pointer  tx_a     core gray_pointer      skew <= T(to)  read pointer
a_priority_transmit_data          core     tx_a fifo_data         skew <= T(to)  priority words, 16 x 38 in LUT RAM
a_status_request                  rx_a     tx_a handshake_control max <= T(to)   link status snapshot, request toggle
a_status_acknowledge              tx_a     rx_a handshake_control max <= T(to)   acknowledge toggle
a_status_data                     rx_a     tx_a handshake_data    max <= 2 T(to) 65-bit snapshot of ACKs, credits, NAKs and events
a_link_active_rx                  tx_a     rx_a two_flop          max <= T(to)   link active, to the receiver
a_link_up                         tx_a     core two_flop          max <= T(to)   link active, to the core side (link_up)
a_priority_acked                  tx_a     core gray_pointer      skew <= T(to)  count of acknowledged priority frames
a_frame_good                      rx_a     core gray_pointer      skew <= T(to)  good frame event count
a_frame_bad                       rx_a     core gray_pointer      skew <= T(to)  bad frame event count
a_replay                          tx_a     core gray_pointer      skew <= T(to)  replay event count
a_alignment_request               rx_a     core handshake_control max <= T(to)   pair alignment snapshot, request toggle
a_alignment_acknowledge           core     rx_a handshake_control max <= T(to)   acknowledge toggle
a_alignment_data                  rx_a     core handshake_data    max <= 2 T(to) eight pair-aligned flags (PORT_STATE)
a_rx_clock_activity               rx_a     core two_flop          max <= T(to)   receive clock divided by 8 (watchdog)
a_rx_released                     rx_a     core two_flop          max <= T(to)   rx reset released
a_tx_released                     tx_a     core two_flop          max <= T(to)   tx reset released
a_rx_reset                        core     rx_a reset_sync        max <= T(to)   link reset into rst_rx
a_rx_reset_pin                    pin      rx_a reset_sync        max <= T(to)   reset_n into rst_rx
a_tx_reset                        core     tx_a reset_sync        max <= T(to)   link reset into rst_tx
a_tx_reset_pin                    pin      tx_a reset_sync        max <= T(to)   reset_n into rst_tx
a_rx_edge_clock                   core     rx_a sequenced         max <= T(core) ECLKSYNCB stop, CLKDIVF and IDDRX2F reset
a_tx_edge_clock                   core     tx_a sequenced         max <= T(core) ECLKSYNCB stop, CLKDIVF and ODDRX2F reset
a_rx_data_pins                    pin      rx_a source_sync       I/O budget     receive pairs, captured on their forwarded clock
b_receive_write_pointer           rx_b     core gray_pointer      skew <= T(to)  port B receive buffer, write pointer
b_receive_read_pointer            core     rx_b gray_pointer      skew <= T(to)  read pointer, for buffer room and credits
b_receive_memory                  rx_b     core fifo_memory       in the EBR     bulk beats, 1,024 x 68 in 4 EBR
b_priority_receive_write_pointer  rx_b     core gray_pointer      skew <= T(to)  priority receive FIFO, write pointer
b_priority_receive_read_pointer   core     rx_b gray_pointer      skew <= T(to)  read pointer
b_priority_receive_memory         rx_b     core fifo_memory       in the EBR     priority words, 512 x 34 in 1 EBR
b_bulk_transmit_write_pointer     core     tx_b gray_pointer      skew <= T(to)  bulk transmit FIFO, write pointer
b_bulk_transmit_read_pointer      tx_b     core gray_pointer      skew <= T(to)  read pointer
b_bulk_transmit_data              core     tx_b fifo_data         skew <= T(to)  bulk beats, 16 x 76 in LUT RAM
b_priority_transmit_write_pointer core     tx_b gray_pointer      skew <= T(to)  priority transmit FIFO, write pointer
b_priority_transmit_read_pointer  tx_b     core gray_pointer      skew <= T(to)  read pointer
b_priority_transmit_data          core     tx_b fifo_data         skew <= T(to)  priority words, 16 x 38 in LUT RAM
b_status_request                  rx_b     tx_b handshake_control max <= T(to)   link status snapshot, request toggle
b_status_acknowledge              tx_b     rx_b handshake_control max <= T(to)   acknowledge toggle
b_status_data                     rx_b     tx_b handshake_data    max <= 2 T(to) 65-bit snapshot of ACKs, credits, NAKs and events
b_link_active_rx                  tx_b     rx_b two_flop          max <= T(to)   link active, to the receiver
b_link_up                         tx_b     core two_flop          max <= T(to)   link active, to the core side (link_up)
b_priority_acked                  tx_b     core gray_pointer      skew <= T(to)  count of acknowledged priority frames
b_frame_good                      rx_b     core gray_pointer      skew <= T(to)  good frame event count
b_frame_bad                       rx_b     core gray_pointer      skew <= T(to)  bad frame event count
b_replay                          tx_b     core gray_pointer      skew <= T(to)  replay event count
b_alignment_request               rx_b     core handshake_control max <= T(to)   pair alignment snapshot, request toggle
b_alignment_acknowledge           core     rx_b handshake_control max <= T(to)   acknowledge toggle
b_alignment_data                  rx_b     core handshake_data    max <= 2 T(to) eight pair-aligned flags (PORT_STATE)
b_rx_clock_activity               rx_b     core two_flop          max <= T(to)   receive clock divided by 8 (watchdog)
b_rx_released                     rx_b     core two_flop          max <= T(to)   rx reset released
b_tx_released                     tx_b     core two_flop          max <= T(to)   tx reset released
b_rx_reset                        core     rx_b reset_sync        max <= T(to)   link reset into rst_rx
b_rx_reset_pin                    pin      rx_b reset_sync        max <= T(to)   reset_n into rst_rx
b_tx_reset                        core     tx_b reset_sync        max <= T(to)   link reset into rst_tx
b_tx_reset_pin                    pin      tx_b reset_sync        max <= T(to)   reset_n into rst_tx
b_rx_edge_clock                   core     rx_b sequenced         max <= T(core) ECLKSYNCB stop, CLKDIVF and IDDRX2F reset
b_tx_edge_clock                   core     tx_b sequenced         max <= T(core) ECLKSYNCB stop, CLKDIVF and ODDRX2F reset
b_rx_data_pins                    pin      rx_b source_sync       I/O budget     receive pairs, captured on their forwarded clock
tx_lock_left                      pll_lock core two_flop          max <= T(to)   PLL L lock, to port A's sequencer
tx_lock_right                     pll_lock core two_flop          max <= T(to)   PLL R lock, to port B's sequencer
lock_watch                        pll_lock core reset_sync        max <= T(to)   lock of each PLL, for the loss counts
core_reset_lock                   pll_lock core reset_sync        max <= T(to)   adapter fault into rst_core
core_reset_pin                    pin      core reset_sync        max <= T(to)   reset_n into rst_core and rst_core_pin
sram_reset_lock                   pll_lock sram reset_sync        max <= T(to)   adapter fault into rst_sram
sram_reset_pin                    pin      sram reset_sync        max <= T(to)   reset_n into rst_sram
beo_reset_lock                    pll_lock beo  reset_sync        max <= T(to)   adapter fault into rst_beo
beo_reset_pin                     pin      beo  reset_sync        max <= T(to)   reset_n into rst_beo
bei_reset_lock                    pll_lock bei  reset_sync        max <= T(to)   adapter fault into rst_bei and rst_bei_bus
bei_reset_pin                     pin      bei  reset_sync        max <= T(to)   reset_n into rst_bei and rst_bei_bus
bei_bus_reset                     core     bei  reset_sync        max <= T(to)   bei clock watchdog into rst_bei_bus
bei_clock_activity                bei      core two_flop          max <= T(to)   bei_clk divided by 8 (watchdog)
beo_stop_pin                      pin      beo  async_input       I/O budget     beo_stop, first stage in the I/O cell
beo_stop                          beo      core two_flop          max <= T(to)   beo_stop, second stage and on into the core
bei_pins                          pin      bei  source_sync       I/O budget     input bus, captured on bei_clk
order_queue_write_pointer         core     beo  gray_pointer      skew <= T(to)  output order, write pointer
order_queue_read_pointer          beo      core gray_pointer      skew <= T(to)  read pointer
order_queue_data                  core     beo  fifo_data         skew <= T(to)  output order, LUT RAM
reply_queue_write_pointer         core     beo  gray_pointer      skew <= T(to)  register replies, write pointer
reply_queue_read_pointer          beo      core gray_pointer      skew <= T(to)  read pointer
reply_queue_data                  core     beo  fifo_data         skew <= T(to)  register replies, LUT RAM
status_queue_write_pointer        core     beo  gray_pointer      skew <= T(to)  status records, write pointer
status_queue_read_pointer         beo      core gray_pointer      skew <= T(to)  read pointer
status_queue_data                 core     beo  fifo_data         skew <= T(to)  status records, LUT RAM
reserve_queue_write_pointer       core     bei  gray_pointer      skew <= T(to)  read reservations, write pointer
reserve_queue_read_pointer        bei      core gray_pointer      skew <= T(to)  read pointer
reserve_queue_data                core     bei  fifo_data         skew <= T(to)  read reservations, LUT RAM
event_queue_write_pointer         bei      core gray_pointer      skew <= T(to)  read slot events, write pointer
event_queue_read_pointer          core     bei  gray_pointer      skew <= T(to)  read pointer
event_queue_data                  bei      core fifo_data         skew <= T(to)  read slot events, LUT RAM
register_queue_write_pointer      bei      core gray_pointer      skew <= T(to)  register accesses, write pointer
register_queue_read_pointer       core     bei  gray_pointer      skew <= T(to)  read pointer
register_queue_memory             bei      core fifo_memory       in the EBR     register accesses, EBR
write_staging_0_memory            core     beo  fifo_memory       in the EBR     port A write staging, EBR
write_staging_0_head              beo      core gray_pointer      skew <= T(to)  head pointer
read_slots_0_memory               bei      core fifo_memory       in the EBR     port A read slots, EBR
write_staging_1_memory            core     beo  fifo_memory       in the EBR     port B write staging, EBR
write_staging_1_head              beo      core gray_pointer      skew <= T(to)  head pointer
read_slots_1_memory               bei      core fifo_memory       in the EBR     port B read slots, EBR
input_counts                      bei      core gray_pointer      skew <= T(to)  stale and bad message counts
request_fifo_write_pointer        core     sram gray_pointer      skew <= T(to)  SRAM requests, write pointer
request_fifo_read_pointer         sram     core gray_pointer      skew <= T(to)  read pointer
request_fifo_data                 core     sram fifo_data         skew <= T(to)  SRAM requests, LUT RAM
return_fifo_write_pointer         sram     core gray_pointer      skew <= T(to)  SRAM read data, write pointer
return_fifo_read_pointer          core     sram gray_pointer      skew <= T(to)  read pointer
return_fifo_data                  sram     core fifo_data         skew <= T(to)  SRAM read data, LUT RAM
sram_read_pins                    pin      sram source_sync       I/O budget     SRAM read data, captured in the I/O cells on clk_sram
================================= ======== ==== ================= ============== =====================================================

The back-end and context unit rows describe logic that the
microarchitecture note assigns to other units. The rows are kept here so that
the crossing list is complete in one place.

Checks
------

``scripts/check_crossings.py`` reads a netlist in yosys's or nextpnr's JSON,
traces the clock of every register, block RAM port, LUT RAM write port and
I/O register back to its source, and follows every data, enable and reset
input back through LUTs, carry chains, LUT RAM reads and delay cells to the
registers, pins and PLL LOCK outputs in front of it. A path between two
different clocks that matches no row fails, and so does a row that matches no
path. In 36-bit mode a DP16KD writes through both data inputs on port A's
clock and reads through both outputs on port B's, and the check follows
that.

================================ ====================================================================================
Command                          What it does
================================ ====================================================================================
``make check-crossings``         the check on ``build/flow/adapter.json`` after synthesis, paths in
                                 ``build/crossings/paths.tsv`` and the log in ``build/crossings/check.log``
``make check-crossings-routed``  the check on ``build/flow/seed<n>/routed.json`` (``SEED=n``), then the bounds on the
                                 sign-off's ``crossings.tsv`` and ``clock_insertion.tsv`` of that seed (in its
                                 ``signoff/``, or in ``$(SIGNOFF_OUT)/seed<n>``), paths and log in
                                 ``build/crossings/seed<n>/``
``make check-crossings-seeds``   the same for every seed in ``SEEDS`` (``make flow-full`` runs it after the sign-off)
``make test-crossings``          the check's own test on the designs in ``tests/cases/crossings``
================================ ====================================================================================

With the routed delays every timed path must be one that the extraction
finds, and every extracted path that starts at a register must be timed.
Paths from pins and PLL LOCK outputs need no timed path.

The sign-off times a path into ECLKSYNCB STOP against the edge clock at ECLKI,
and a path into CLKDIVF RST against CLKI, with zero setup and hold. It names
these clocks after their source (a receive clock pin or a transmit PLL output),
and the check takes such a name as the domain that ``flow/clock_sources.tsv``
gives for that source.

The own test synthesizes four small two-clock designs. The good one passes
with its rows and with a hand-made set of timed paths. The check must reject
a register read through logic in another domain, a first stage fed by two
registers, a flop reset straight from another domain, a stale row, a gray
count with 8.4 ns of skew at 125 MHz, a first stage of 8.4 ns, handshake data
of 16.4 ns, a timed path that the netlist lacks, a crossing without a
timed path and a timed path given the wrong capture clock, each with its own
message (``tests/cases/crossings/expected.tsv``).

The check reads structure only. It does not prove that a pointer is
gray-coded, that held data stays still until the acknowledge returns, or
that resets are released in the order above. The link and I/O testbenches
and the top-level reset scenarios cover those. Synchronizer MTBF is not
computed.

What was found
~~~~~~~~~~~~~~

On the synthesized netlist of commit 4dc3e68 the check found 1,447 paths
between clocks. 160 of them matched no row. In each port, the receive
aligner's lock flag, pair marks and eye lengths (``pairs_aligned``) went
through the register unit's read multiplexer into ``reply_data`` with no
synchronizer. A ``PORT_STATE`` read could catch the eight flags mid-change.
The full-size runs showed this as the 7.0 to 8.8 ns rx to core paths. The
flags now cross as one 8-bit snapshot through a ``link_handshake`` in the top
level (``alignment_crossing``), reset by the port's own core-side reset. A
new snapshot starts as soon as the last one is acknowledged.

``link_state`` comes from ``link_up``, which crosses from tx to core through a
two-flop synchronizer, so it needed no change. Two other paths of the run
records are proper crossings under misleading names:

* The core to tx_a path that ends at ``port_a_tx_data[0]$tr_io$IOL`` is the
  ODDRX2F reset, packed into the I/O logic, from the sequencer's
  tx_divider_reset (the a_tx_edge_clock row).
* The rx_b to tx_b path that ends at ``ports[1].link.transmitter.ack_check_*``
  ends at a ``target_data`` flop of the status handshake. yosys named the
  flop after a net of the transmitter that it drives, and its data input is
  ``held_data`` alone (the b_status_data row).

What was run
~~~~~~~~~~~~

With the alignment handshake (commit 4dc3e68 with local changes) these
passed: ``make lint``, ``make test-link``, ``make test-io``,
``make test-backend``, ``make test-top-smoke``, ``make test-top-xcheck`` and
the top-level scenarios ``registers_map``, ``supervisor_states``,
``supervisor_states_b``, ``r7_clock_stop_mid_frame`` and
``reset_port_b_clock``, which read ``PORT_STATE`` or reset a port. The other
top-level scenarios were not run.

``tests/io/tb_clock_reset.sv`` (``make test-io``) checks the PLL model
frequencies, clock-loss detection within 1 us, that port A's link domains are
never in reset while its core side runs, that the core side is released last,
and that port B stays ready throughout. The PLL model is behavioral, so lock
time and jitter are not represented. A testbench can take its lock away by
setting its ``lock_fault`` variable, and lock returns 64 reference cycles
after it is cleared.

``tests/backend/tb_backend.sv`` (``make test-backend``) stops bei_clk for 6 us
in the middle of a read response and takes the lock of each PLL away in turn,
with the figures of base commit 0c6d0d1 with the changes described there:

* bei_stop rose at the pin 730 ns after the last bei_clk edge and fell 0.55 us
  after the clock returned, and 64 writes left the output bus meanwhile. The
  cut response filled its slot with the error bit, and the next one was good.
* PLL L: port A was reset 39 ns after lock dropped and ready again 25.8 us
  after lock returned, while port B stayed ready.
* PLL C, R and B: each reset the adapter, and the ports were ready again
  24.0 us after lock returned (the command unit model's table clear), with
  ``PLL_LOSSES`` counting each loss across the resets.

Two planted faults, each in a run of its own, must fail: the watchdog's flag
held high, and the loss strobes held low.

Results
~~~~~~~

``make check-crossings`` on the synthesized netlist of commit 4dc3e68 with
the alignment handshake added (``build/flow/adapter.json`` of ``make synth``):

.. code-block:: text

   crossings: 1307 paths between clocks, 116 rows, 6.6 s
   crossings: pass

The same table on the netlist of commit 4dc3e68 itself, as synthesized for the
sixth full-size run, fails with 160 paths into ``registers.reply_data``
without a row and the six alignment rows stale. On that run's routed netlists
the check finds 1,453 paths and the same 160 failures, so the rows' name
patterns fit the routed names as well as the synthesized ones. The
sign-off's own extraction of crossing pairs from the routed netlists gave
1,238 pairs on each seed, every one of them among ours, and ours had eight
more, the clock-control paths below. With the checks on those pins the
sign-off gives 1,246 pairs, and the two lists agree.

============================ ============ ============ ===============
Netlist                      Paths        Without row  Stale rows
============================ ============ ============ ===============
4dc3e68, synthesized         1,447        160          6
4dc3e68, routed, seeds 1, 2  1,453        160          6
4dc3e68 and fix, synthesized 1,307        0            0
============================ ============ ============ ===============

The bounds were run on the sixth full-size run (commit 4dc3e68, seeds 1 and
2), with the sign-off's routed crossing delays and clock insertion of each
seed, through ``scripts/check_crossings.py bounds`` on the routed netlists.
Every timed path is one that the extraction finds, and all 81 rows with timed
paths are within their bounds on both seeds. The worst row of each kind:

================= ==== =============================== ============= =============================== =============
Kind              Rows Worst row, seed 1               Seed 1        Worst row, seed 2               Seed 2
================= ==== =============================== ============= =============================== =============
gray_pointer      43   register_queue_read_pointer     0.78 / 7.52   b_priority_receive_read_pointer 0.79 / 8.00
fifo_data         11   return_fifo_data                2.71 / 11.11  return_fifo_data                2.70 / 11.11
two_flop          12   b_rx_released                   2.61 / 11.11  b_rx_released                   2.19 / 11.11
handshake_control 4    b_status_request                0.88 / 8.00   b_status_request                1.02 / 8.00
handshake_data    2    b_status_data                   1.26 / 16.00  b_status_data                   1.23 / 16.00
reset_sync        5    b_tx_reset                      1.75 / 8.00   a_rx_reset                      1.49 / 8.00
sequenced         4    a_rx_edge_clock                 2.54 / 11.11  a_rx_edge_clock                 2.82 / 11.11
================= ==== =============================== ============= =============================== =============

Each figure is the skew or maximum against the bound, in ns. The sequenced
rows include the eight paths into ECLKSYNCB STOP and CLKDIVF RST. We ran the
sign-off again on the same routed seeds once those pins had their checks, and
then the bounds. The arrival of each path at its pin, with the clock insertion
of both ends, is:

=============================================== ====================== ====== ======
Path                                            Edge clock             Seed 1 Seed 2
=============================================== ====================== ====== ======
``ports[0].sequencer.rx_eclk_stop``, STOP       port_a_rx_clk          2.54   2.82
``ports[0].sequencer.rx_divider_reset``, RST    port_a_rx_clk          1.54   1.74
``ports[1].sequencer.rx_eclk_stop``, STOP       port_b_rx_clk          1.76   1.83
``ports[1].sequencer.rx_divider_reset``, RST    port_b_rx_clk          1.43   1.29
``ports[0].sequencer.tx_eclk_stop``, STOP       PLL L CLKOP            2.22   2.42
``ports[0].sequencer.tx_divider_reset``, RST    PLL L CLKOP            1.31   2.00
``ports[1].sequencer.tx_eclk_stop``, STOP       PLL R CLKOP            2.08   1.94
``ports[1].sequencer.tx_divider_reset``, RST    PLL R CLKOP            1.46   1.70
=============================================== ====================== ====== ======

Every one is below its 11.11 ns bound with at least 8.29 ns to spare. On both
seeds each transmit divider reset reaches its pin 0.24 to 0.91 ns before the
STOP of the same edge clock. The sequencer releases the two together only
under an adapter reset, which is followed by a full restart (see the
edge-clock restart above).

The check still fails on this run, though no bound is broken, and one kind of
path is not checked:

* The 160 paths into ``registers.reply_data``, up to 7.62 ns on seed 1 and
  7.27 ns on seed 2, have no row, and the six alignment rows are stale,
  because the run predates the alignment handshake.
* Paths from pins and PLL LOCK outputs are not timed by the sign-off, and the
  check does not ask for them.
