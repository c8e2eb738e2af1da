Pin, bank and clock-input plan
==============================

The adapter uses 292 of the 365 user pins of the LFE5U-85F in CABGA756. The
pinout is set once, in ``constraints/adapter.lpf``, and never moves afterwards,
because the grade-7 part must drop into the same board. Any change to a site,
an I/O standard or a bank voltage is a board change.

Each port sits on its own side at 2.5 V. The back-end buses and the SRAM are
at 3.3 V on the top and bottom edges, and spill into the lower halves of the
left and right edges. Bank 8 keeps only the configuration flash.

Banks
-----

==== ============ ======= ======================================== ===== ==========
Bank Edge         VCCIO   Contents                                 Used  Available
==== ============ ======= ======================================== ===== ==========
7    left, upper  2.5 V   port A                                   36    48
2    right, upper 2.5 V   port B                                   36    48
0    top, left    3.3 V   back-end input bus                       56    56
1    top, right   3.3 V   back-end input bus (20), output bus (28) 48    48
6    left, lower  3.3 V   back-end output bus (48), ref_clk,       50    64
                          reset_n
4    bottom       3.3 V   SRAM address and control                 24    24
3    right, lower 3.3 V   SRAM data, byte writes, clock, OE        42    64
8    bottom       3.3 V   configuration flash only                 0     13
==== ============ ======= ======================================== ===== ==========

The bank voltages are written as ``BANK n VCCIO`` statements in the LPF.
nextpnr ignores them, so ``scripts/check_pins.py`` is what enforces one
voltage per bank.

The 3.3 V spill
~~~~~~~~~~~~~~~

The 3.3 V interfaces need 76 + 76 + 66 + 2 = 220 pins. The top and bottom
banks hold 56 + 48 + 24 = 128 user pins (bank 8 excluded), so 92 pins must go
to the side banks:

* bank 6 takes 48 output-bus pins plus ref_clk and reset_n, 50 of 64;
* bank 3 takes 42 SRAM pins, 42 of 64.

The input bus fills bank 0 and the first 20 pins of bank 1. The output bus
takes the other 28 pins of bank 1 and continues in bank 6. The SRAM fills
bank 4 and continues round the lower right corner into bank 3, so its
address and data meet at that corner, where sram_clk sits.

Note that the output bus is split between the top-right and the lower-left
edges. Its launch registers are in the I/O cells, and a fabric stage sits in
front of them so that the placer can split the long route (see the I/O timing
note).

Ports
-----

Both ports use the same layout. Receive pairs sit on C/D pairs with the
forwarded clock on the bank's PCLKT pin, which feeds the edge-clock
synchronizer directly. Transmit pairs sit on A/B pairs, the only true LVDS
outputs. Within a bank, each group of four pads (rows 20 to 44) carries one
receive and one transmit pair. Rows 11, 14 and 17 stay free, which keeps the
PLL input pins there unused. Each N side is implied by its P side and is
never used by another signal.

====================== ======== ======== ====== ===================
Signal                 Port A   Port B   Pairs  Pair
====================== ======== ======== ====== ===================
rx_clk                 P6       P27      1      C/D, PCLKT7_0 and
                                                PCLKT2_0
rx_data[0:7]           L7 to C1 L26 to   8      C/D, rows 41 to 20
                                C32
tx_data[0:3]           N6 to H6 N27 to   4      A/B, rows 44 to 35
                                H27
tx_clk                 L2       L31      1      A/B, row 32
tx_data[4:7]           K2 to F3 K31 to   4      A/B, rows 29 to 20
                                F30
====================== ======== ======== ====== ===================

Receive inputs use ``IO_TYPE=LVDS DIFFRESISTOR=100``, transmit outputs
``IO_TYPE=LVDS``. The transmit clock sits in the middle of its data pairs.

Back-end buses
--------------

Every byte lane is followed by its parity bit, and the bits of each bus run in
order along the edge. The input clock is fixed on PCLKT0_0 (C17), so the
input bus runs lanes 0 to 5 along bank 0 up to the clock, then continues in
bank 1.

=============================== =================== ===== ====
Signal                          Sites               Bank  Pins
=============================== =================== ===== ====
bei_data[0:47] with bei_parity  B3 to B17           0     54
[0:5]
bei_clk                         C17 (PCLKT0_0)      0     1
bei_valid                       D17                 0     1
bei_header, bei_stop            E17, F17            1     2
bei_data[48:63] with bei_parity A18 to D22          1     18
[6:7]
beo_stop                        E22                 1     1
beo_data[0:23] with beo_parity  F22 to B30          1     27
[0:2]
beo_data[24:39] with beo_parity U4 to U1            6     18
[3:4]
beo_clk, beo_valid, beo_header  V1, W1, Y7          6     3
beo_data[40:63] with beo_parity Y6 to AE2           6     27
[5:7]
=============================== =================== ===== ====

Inputs use ``PULLMODE=NONE``. Outputs use ``DRIVE=8 SLEWRATE=FAST``. In bank 6
the output bus starts at row 56, so rows 47 to 53 next to port A stay free.

SRAM, reference clock and reset
-------------------------------

======================================== =========== ===== ====
Signal                                   Sites       Bank  Pins
======================================== =========== ===== ====
sram_addr[0:19]                          AM28 to     4     20
                                         AK30
sram_ce_n, sram_we_n, sram_adv_ld_n,     AH32, AG32, 4     4
sram_cke_n                               AJ29, AJ30
sram_clk, sram_oe_n                      AC32, AB32  3     2
sram_dq[0:35] with sram_bw_n[0:3]        AE31 to N32 3     40
ref_clk (LLC_GPLL0T_IN)                  AD1         6     1
reset_n                                  AB1         6     1
======================================== =========== ===== ====

Each 9-bit data lane is followed by its byte-write pin. The pins AD32 and AE32
(the lower-right PLL input pair) are left free. reset_n has
``PULLMODE=UP``.

Placement rules found with nextpnr
----------------------------------

These come from placing and routing the I/O ring with a placeholder core
(``make pnr-io``) on nextpnr-ecp5 0.11 and the Trellis database. They were
accepted by the tool; none of them has been seen on silicon.

* An edge clock can be driven from the bank's PCLKT pin or from the PLL on
  the same side. Driving the bank 7 edge clock from the upper-right PLL fails
  with "Unable to route edge clock source". nextpnr promoted the rx edge clock
  to ECLK1 and the tx edge clock to ECLK0 of banks 7 and 2.
* The device has four CLKDIVF, and the two ports use all four.
* IDDRX2F, ODDRX2F and DELAYF were accepted on every port pin. DELAYG was
  accepted on the transmit clock output, where it is set as an output delay.
* The flops of one pin share one clock and one LSR in its I/O cell. An input
  register on a different clock from the output register of the same pin is
  rejected, which is why SRAM read data is captured on clk_sram and not on a
  separate capture clock.
* An I/O cell flop must drive its pin alone. Synthesis merges equal flops
  (for example two enables with the same input), so the RTL marks I/O cell
  flops with ``keep``.
* A registered output enable needs the ``BB`` primitive, so that the flop
  drives the buffer's T input without an inverter between.
* PLLs are placed with ``BEL`` attributes in the RTL. nextpnr ignores a
  ``LOCATE`` on a PLL in the LPF.

Checks
------

``make check-pins`` runs ``scripts/check_pins.py`` on the LPF against the
Trellis pin database and the top-level port list. It checks sites, the bank
table above, one voltage per bank, true LVDS outputs, free complements, the
fixed clock pins, the FREQUENCY constraints and the pin count.
``make test-pins-bad`` applies each overlay in ``tests/cases/pins`` to the LPF
and expects the checker to reject it with the message listed in
``expected.tsv``.
