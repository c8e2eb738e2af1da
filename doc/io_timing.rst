I/O timing budgets
==================

nextpnr times each clock alone and does not model the I/O cells. It uses
fixed setup, hold and clock-to-output figures for them and has no pad delays,
so none of the external interfaces is checked by the router. These budgets are
the check. Every figure marked *assumed* is a placeholder for a device or
board value that we have not been able to confirm. Device figures that we did
find come from the technical note "ECP5 and ECP5-5G High-Speed I/O Interface"
(section on timing constraints for generic DDR interfaces), which quotes
values from the ECP5 and ECP5-5G Family Data Sheet.

Common assumptions
------------------

=============================================== ============= ========
Figure                                          Value         Source
=============================================== ============= ========
DELAYF and DELAYG tap                           25 ps, 128    assumed
                                                taps
DELAYG tap spread over process, voltage and     +-30 %        assumed
temperature
Output clock-to-pad spread between pins of one  +-0.3 ns      assumed
3.3 V bus (same drive and slew)
Primary clock skew across the die               0.3 ns        assumed
Board trace matching within a bus               +-0.2 ns      assumed
=============================================== ============= ========

Port receive
------------

Each port receives 8 pairs at 500 Mb/s DDR with a 250 MHz forwarded clock, so
one bit (UI) is 2.0 ns. The clock enters on the PCLKT pin, drives ECLKSYNCB and
the 4:1 IDDRX2F directly, and CLKDIVF gives the 125 MHz word clock. Each pair
has a DELAYF before its IDDRX2F, so board skew and the clock-to-data offset
are removed per bit by training. Only what training cannot remove is in the
budget.

=============================================== ======== =================
Item                                            ns       Source
=============================================== ======== =================
Unit interval                                   2.000
IDDRX2F setup and hold, GDDRX2 centered receive  0.640    technical note,
at 400 MHz (0.320 + 0.320)                               centered receive
                                                         example
Delay quantization after centering (half a tap)  0.025    assumed tap
Jitter, transmitter and forwarded clock         0.150    assumed
Drift after training (temperature, voltage)     0.200    assumed
Total needed                                    1.015
Margin                                          0.985
=============================================== ======== =================

The delay range of 128 taps (3.2 ns, assumed) is 1.6 UI, so the scan always
crosses a whole eye whatever the board skew. The part is rated to 400 MHz edge
clocks for this gearing in the note's example, and we run it at 250 MHz.

Training scans all 128 taps on the EYE fill word, which shows 1, 0, 1, 0 on
every pair. A tap is good when one bit phase is seen on at least 10 of 16
words and the other phase never. Each pair is centered in its longest run of
good taps with one phase. The pairs are then aligned on MARK: the first pair
to show it opens a four-word window, and each pair is delayed by its bit
offset plus four bits per word it arrived early. That covers the interface's
1.5 UI of pair-to-pair skew with room to spare. The receiver locks when 48
words in a row are fill words with MARK once per 16. The eye is not tracked
after lock, so the drift allowance above must hold until the next retrain or
port reset.

The training logic behind the gearboxes is ``port_rx_align``, in the rx clock.
In the first full-size run its paths missed 125 MHz on some seeds (102 to
125 MHz): from ``mark_arrival`` through the latest-arrival search into
``pair_select``, and from ``best_length`` through the all-pairs eye test into
``count``. The latest arrival is now a register, loaded in a new state
(``ARRIVE``) between the mark window and the alignment, and written as a two-bit
maximum (an OR of the high bits, then an OR of the low bits of the pairs that
share it) instead of a compare chain. The all-pairs eye test and each pair's
center tap are registers too. The test is read in ``CENTER_LOAD`` from the
cycle before, when the eye is the same, because the eye changes only in
``SCAN_MOVE`` and ``CENTER_LOAD``. A center is first read two cycles after
``CENTER_LOAD``, after the last tap has been judged. Each register holds the
value that the logic formed in the same place before, so training chooses the
same taps and lanes, and alignment takes one cycle more.

``make -f mk/io.mk time-io-rx SEED=n`` places and routes ``port_rx_align``
out of context at 167 MHz. The transmitter has only its word register in the
fabric and gets no run. Figures are for base commit 0c6d0d1 with the changes
described here. The "before" column is the same module cut from the receiver
of the base commit without these changes.

============================ ============= =============
port_rx_align, grade 8       Before        After
============================ ============= =============
fmax, seed 1                 133.5 MHz     177.0 MHz
fmax, seed 2                 130.4 MHz     176.3 MHz
logic cells (TRELLIS_COMB)   1,701         1,680
flip-flops (TRELLIS_FF)      695           755
============================ ============= =============

Port transmit
-------------

Data leaves through ODDRX2F on the transmit edge clock. The forwarded clock is
an ODDRX2F of the pattern 1010 on the same edge clock, so its edges sit on the
data transitions, and a DELAYG of 40 taps moves them by about 1.0 ns to the
middle of each bit.

=============================================== ======== =================
Item                                            ns       Source
=============================================== ======== =================
Unit interval                                   2.000
Clock delay, 0.1 insertion + 40 taps            1.100    assumed tap and
                                                         insertion
Clock delay spread (30 % of the taps)           +-0.300  assumed
Output skew between data and clock pins,        +-0.160  technical note,
GDDRX2 aligned transmit at 400 MHz                       aligned transmit
                                                         example
Jitter                                          0.100    assumed
Data to clock at the pins: 1.100 - 0.300 -      0.540
0.160 - 0.100
Clock to next data at the pins: 2.000 - 1.100   0.340
- 0.300 - 0.160 - 0.100
=============================================== ======== =================

The clock only has to land inside the eye, because the
peer runs the same per-bit training as our receiver. A peer without training
would need setup within 0.54 ns and hold within 0.34 ns, which is not assured.
Dropping the DELAYG to 36 taps would balance the two sides.

Back-end input bus
------------------

The input bus runs at 133 MHz (7.5 ns) single data rate. bei_clk enters on
PCLKT0_0 and drives the primary network, with no PLL. Data, parity, valid and
header are captured in the I/O cell flops on its rising edge, then pass
through one fabric stage. We assume that the cache chip centers its clock in
the data window, as our own output bus does.

Without a PLL, the clock reaches the I/O cell flops later than the data. The
capture window at the pins is therefore shifted after the clock edge.

=============================================== ========== ========
Item                                            ns         Source
=============================================== ========== ========
Clock insertion, pin to I/O cell flop           1.5 to 3.0 assumed
Data path, pin to I/O cell flop                 0.5        assumed
I/O cell flop setup and hold                    0.5, 0.5   assumed
Required stable window at the pins, after the   +0.5 to    derived
clock edge (1.5 - 0.5 - 0.5 to 3.0 + 0.5 - 0.5) +3.0
Sender data valid around its clock edge         +-3.75     assumed
Sender skew and board matching                  +-0.7      assumed
Setup margin: 0.5 + 3.75 - 0.7                  3.55
Hold margin: 3.75 - 0.7 - 3.0                   0.05
=============================================== ========== ========

The hold margin is thin and rests on the assumed 3.0 ns maximum insertion
delay. If the datasheet's input register figures for a primary clock without
PLL do not give it, the fix is on the board (a longer clock trace) or in the
cache chip's clock phase. This is listed as an open risk.

Back-end output bus
-------------------

The output bus runs at 133.33 MHz (7.5 ns) from PLL B. Data, parity, valid and
header are launched from I/O cell flops on clk_beo. beo_clk is an ODDRX1F
(pattern 10) clocked by PLL B CLKOS, 3.75 ns behind clk_beo, so its rising
edge falls in the middle of the data window. A fabric stage sits in front of
the I/O cells, because the bus spans bank 1 and bank 6.

=============================================== ======== ========
Item                                            ns       Source
=============================================== ======== ========
Half period, clock offset                       3.750
Clock-to-pad spread between pins                +-0.300  assumed
Clock skew between banks 1 and 6                0.300    assumed
Board matching                                  +-0.200  assumed
Cache chip setup and hold                       1.0, 0.5 assumed
Setup margin: 3.75 - 0.3 - 0.3 - 0.2 - 1.0      1.950
Hold margin: 3.75 - 0.3 - 0.3 - 0.2 - 0.5       2.450
=============================================== ======== ========

The phase can be trimmed in 0.1875 ns steps through FPHASE if the cache chip's
figures are uneven.

SRAM
----

The SRAM is a 1Mx36 pipelined no-turnaround part at 125 MHz (8.0 ns) with
read latency 2. Address, control and write data leave from I/O cell flops on
the rising edge of clk_sram. sram_clk is an ODDRX1F (pattern 10) clocked by
PLL R CLKOS2, 4.0 ns behind clk_sram, so the SRAM samples in the middle of the
address window. Read data is captured in the I/O cell flop of each data pin on
the falling edge of clk_sram, two and a half cycles after the address left.

The architecture called for a phase-shifted capture clock. That is not
possible in the I/O cell, because the output, enable and input flops of one
pin share one clock (see the pin plan). The shifted clock therefore drives
sram_clk instead, and the capture uses the falling edge. The read window is
set by the same offset.

=============================================== ============= ========
Item                                            ns            Source
=============================================== ============= ========
SRAM setup and hold (address, control, data)    1.5, 0.5      assumed
SRAM clock to output, output hold               3.5, 1.5      assumed
Clock-to-pad of sram_clk plus trace             1.5           assumed
Data trace back to the FPGA                     0.5           assumed
Input buffer, pin to I/O cell flop              0.5           assumed
I/O cell flop setup and hold                    0.5, 0.5      assumed
=============================================== ============= ========

Address and write data at the SRAM, with the clock 4.0 ns after launch and
0.5 ns of spread and matching:

* setup margin 4.0 - 0.5 - 1.5 = 2.0 ns;
* hold margin 4.0 - 0.5 - 0.5 = 3.0 ns.

Read data, in clk_sram time at the I/O cells. The SRAM clock edge for an
address launched at 0 is at 4.0 + 1.5 = 5.5 ns. The data is driven after the
next edge (13.5 ns) and held until 1.5 ns after the one after (21.5 ns):

* at the flop it is valid from 13.5 + 3.5 + 0.5 + 0.5 = 18.0 ns to
  21.5 + 1.5 + 0.5 + 0.5 = 24.0 ns;
* the falling edge at 20.0 ns gives a setup margin of 1.5 ns and a hold margin
  of 3.5 ns.

Moving sram_clk 1.0 ns earlier (FPHASE down by 4) would balance the read
window at 2.5 ns each side, and leave the address setup at 1.0 ns. We keep
the nominal 4.0 ns until board figures are known.

The capture flop hands the word to a rising-edge flop half a cycle (4.0 ns)
later in the same clock. nextpnr times that path.

What was run and what was not
-----------------------------

* The arithmetic above was done by hand. No figure marked assumed has been
  checked against a datasheet table or a board.
* ``make test-io`` runs the receiver with pairs spread over 1.7 ns and over
  3.0 ns (1.5 UI) through
  behavioral models of DELAYF and IDDRX2F, and the transmitter with a check
  that the forwarded clock edge is at least 0.8 ns from every data
  transition. The models have ideal edges and no jitter.
* ``make pnr-io`` places and routes the I/O ring with placeholder logic and
  meets every internal clock at grade 8. It does not time any pin.
* ``make -f mk/io.mk time-io-rx`` times the receive alignment logic alone, on
  seeds 1 and 2. Its paths in the full design are not yet measured again.
