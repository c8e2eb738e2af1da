Clock and reset plan
====================

The adapter has eight clock domains, all asynchronous to each other. Four
come from the PLLs, two from the ports' forwarded clocks through edge-clock
dividers, one from the back-end input bus's forwarded clock, and the core
clock from PLL C. Data crosses between domains only through gray-pointer
async FIFOs, single control bits through two-flop synchronizers, and
multi-bit control through a handshake.

Domains
-------

======= ========== ========================================= ===================
Domain  Frequency  Source                                    Reset
======= ========== ========================================= ===================
core    90 MHz     PLL C CLKOP                               rst_core
rx_a    125 MHz    port_a_rx_clk, ECLKSYNCB, CLKDIVF /2      rst_rx_a (port A)
rx_b    125 MHz    port_b_rx_clk, ECLKSYNCB, CLKDIVF /2      rst_rx_b (port B)
tx_a    125 MHz    PLL L CLKOP 250 MHz, ECLKSYNCB, CLKDIVF   rst_tx_a (port A)
tx_b    125 MHz    PLL R CLKOP 250 MHz, ECLKSYNCB, CLKDIVF   rst_tx_b (port B)
sram    125 MHz    PLL R CLKOS                               rst_sram
beo     133.33 MHz PLL B CLKOP                               rst_beo
bei     133 MHz    bei_clk on PCLKT0_0, primary network      rst_bei
======= ========== ========================================= ===================

PLL settings
------------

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

The reasons for both offsets are in the I/O timing note.

Reference distribution
~~~~~~~~~~~~~~~~~~~~~~

ref_clk sits on AD1, the lower-left PLL's dedicated input (LLC_GPLL0T_IN).
We checked with nextpnr how the reference reaches all four PLLs. nextpnr
accepted ref_clk driving CLKI of all four PLLs with no cascade and no global
buffer. In the bitstream PLL C takes it on its REFCLK0 input, and the other
three through fabric routing into their reference selectors (PLLREFCS). This
routing was read from the configuration arcs and has not been confirmed on
hardware. It adds delay and some jitter to the three far references. No phase
relation between PLLs is needed, because every domain is asynchronous to the
others, so the delay does not matter. The added jitter is not budgeted.

The PLLs are pinned to their corners with ``BEL`` attributes in
``rtl/io/clock_reset.sv``, because the transmit edge clocks of banks 7 and 2
can only be driven by the PLL on the same side.

Edge clocks
-----------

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
second edge of its own clock (``io_reset_sync``). The synchronizer flops start
at 1, so a domain is in reset from power-up even before reset_n is seen.

============ ===============================================================
Reset        Asserted by
============ ===============================================================
rst_core     reset_n low, or PLL C, R or B not locked
rst_sram     reset_n low, or PLL C, R or B not locked
rst_beo      reset_n low, or PLL C, R or B not locked
rst_bei      reset_n low, or PLL C, R or B not locked
rst_bei_bus  as rst_bei, or the bei clock watchdog sees no clock
rst_core_pin reset_n low (core clock)
rst_rx_x     reset_n low, or the port's link reset
rst_tx_x     reset_n low, or the port's link reset
============ ===============================================================

All four PLLs are reset while reset_n is low. A domain without a running
clock stays in reset, because its synchronizer releases only on clock edges.
rst_bei_bus resets only the input bus stages of ``backend_io``, which hold
bei_stop high. rst_core_pin resets only the PLL loss counts in the register
unit, so that they outlive the adapter reset a loss causes.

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
* PLL L: the lock goes to port A's sequencer only, as described under the
  port reset sequence, so port A is reset alone. Port B and the shared
  domains run on.

Back-end input clock watchdog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second ``clock_monitor`` watches bei_clk from the core clock, with the same
figures as the port watchdogs: the clock is seen absent after 64 core cycles
(0.71 us) without a change of its divided level, and present again after 16
changes (0.48 us at 133 MHz). bei_clock_present goes to the register unit and,
inverted, into rst_bei_bus, so bei_stop is forced high at the pin without a
clock. The back-end unit keeps its own bei reset (rst_bei), because resetting
one side of its crossings while the core side runs would corrupt their
pointers.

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
with the edge clock. Step 4 above therefore runs, from the core clock, because
the port clock cannot be trusted at that point:

1. ECLKSYNCB STOP is asserted, which stops the edge clock glitch-free.
2. CLKDIVF RST and the gearbox RST are asserted.
3. RST is released while the edge clock is still stopped.
4. STOP is released.

The receive edge clock is restarted on every port reset. The transmit edge
clock is restarted only after power-up or after its PLL has lost lock, so
that a receive-side fault does not stop the clock the peer receives.

Clock-loss detection
~~~~~~~~~~~~~~~~~~~~

``clock_monitor`` divides the port's rx clock by 8 in the rx domain and
watches the result in the core domain through a two-flop synchronizer. After
64 core cycles (711 ns) without an edge, port_rx_clock_present falls, which
meets the 1 us detection figure of the architecture. It rises again after 16
edges. The link supervisor uses the flag to abort the port's exchanges and to
request the port reset. The monitor's divider has no reset, because its clock
may be absent while everything else is in reset.

Clock crossings
---------------

This is the first list. Crossings inside the I/O ring are implemented now,
the others belong to the units named in the architecture.

======= ======= ================================ =========================================
From    To      Kind                             What crosses
======= ======= ================================ =========================================
rx_x    core    gray-pointer async FIFO          received link words, widened to 64 bits
core    tx_x    gray-pointer async FIFO          outgoing link words
rx_x    tx_x    handshake                        ACK, NAK and credit state
rx_x    core    two-flop synchronizer            rx locked flag
core    sram    gray-pointer async FIFO          SRAM requests and write data
sram    core    gray-pointer async FIFO          SRAM read data
core    beo     gray-pointer async FIFO          output bus staging (messages)
bei     core    gray-pointer async FIFO          input bus messages
core    bei     two-flop synchronizer            input flow control (bei_stop)
pin     beo     two-flop synchronizer            beo_stop (first stage in the I/O cell)
rx_x    core    two-flop synchronizer            divided clock activity (clock_monitor)
rx_x    core    two-flop synchronizer            rx reset released
tx_x    core    two-flop synchronizer            tx reset released
PLLs    core    two-flop synchronizer            PLL L and PLL R lock
PLLs    core    reset synchronizer               lock of all four PLLs, for the loss counts
bei     core    two-flop synchronizer            bei clock activity (clock_monitor)
core    bei     reset synchronizer               rst_bei_bus, asserted asynchronously
core    rx_x,   reset synchronizer               link reset, asserted asynchronously
        tx_x
core    edge    ECLKSYNCB and CLKDIVF inputs     STOP and divider reset, from flops
        clocks
======= ======= ================================ =========================================

Every crossing must also get a bound from the routed design, because nextpnr
times each clock alone.

What was run
------------

``tests/io/tb_clock_reset.sv`` (``make test-io``) checks the PLL model
frequencies, clock-loss detection within 1 us, that port A's link domains are
never in reset while its core side runs, that the core side is released last,
and that port B stays ready throughout. The PLL model is behavioral, so lock
time and jitter are not represented. A testbench can take its lock away by
setting its ``lock_fault`` variable, and lock returns 64 reference cycles
after it is cleared.

``tests/backend/tb_backend.sv`` (``make test-backend``) stops bei_clk for 6 us
in the middle of a read response and takes the lock of each PLL away in turn,
with the figures of base commit 0c6d0d1 with the changes described here:

* bei_stop rose at the pin 730 ns after the last bei_clk edge and fell 0.55 us
  after the clock returned, and 64 writes left the output bus meanwhile. The
  cut response filled its slot with the error bit, and the next one was good.
* PLL L: port A was reset 39 ns after lock dropped and ready again 25.8 us
  after lock returned, while port B stayed ready.
* PLL C, R and B: each reset the adapter, and the ports were ready again
  24.0 us after lock returned (the command unit model's table clear), with
  ``PLL_LOSSES`` counting each loss across the resets.

Two planted faults, each in a run of its own, must fail: the watchdog's flag held high, and the
loss strobes held low.
