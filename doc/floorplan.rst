Floorplan
=========

The LFE5U-85F is a grid of 127 columns by 96 rows. Port A's pins are on the
left edge (bank 7) and port B's on the right (bank 2), the back-end buses on
the top edge and the lower left, and the SRAM on the bottom edge and the lower
right (pin plan note). Each port's logic talks to the other port only through
the context unit, the back-end unit and the register unit, so the floorplan
keeps each port's logic on its own side and leaves the shared units free.

Regions
-------

``flow/floorplan.py`` runs in nextpnr before placement (``--pre-place``) and
makes two full-height regions. Every logic cell, flip-flop, distributed RAM
write port and block RAM whose name starts with a port's instance is held in
that port's region. Nothing else is constrained.

======== ============== ======= ======================================================
Region   Columns, rows  Cells   Members
======== ============== ======= ======================================================
port_a   0-72, 0-95     54,574  ``phys[0]`` and ``ports[0]``: port A's phy, link,
                                command unit, walker port and lanes, trackers, read
                                CRC and port streams
port_b   54-126, 0-95   53,745  the same for port B (``phys[1]``, ``ports[1]``)
free     all            rest    context unit and SRAM controller, back-end unit,
                                register unit, link supervisor, clocks and resets
======== ============== ======= ======================================================

The cell counts are those that nextpnr prints for the release netlist
(commit ``414e1dc``) and include the flip-flops, so they are not logic-cell
counts. The columns 54 to 72 belong to both regions. The shared units place
themselves there and in the spare room of either side, which keeps the paths
from both ports to the context unit and the back-end about equally long.
``make check-flow`` fails if the ``--pre-place`` option is missing, and the
script fails if either region matches no cell.

Block RAM and clocks
--------------------

The EBR rows span the whole width of the device, so each region holds enough
block RAM for its port's walker lanes, command store and retransmit buffer,
and the RAMs are not placed by hand. The four PLLs are pinned to their
corners by ``BEL`` attributes in ``rtl/io/clock_reset.sv``:

===== ============ ===================================================
PLL   Corner       Clocks
===== ============ ===================================================
C     lower left   core, 90 MHz, from ``ref_clk`` on its own input pin
L     upper left   port A's transmit edge clock, 250 MHz
R     upper right  port B's transmit edge clock, the SRAM clock
B     lower right  back-end output clock, 133.33 MHz
===== ============ ===================================================

An edge clock of bank 7 or bank 2 can be reached only from the PLL on the same
side. Each
port's receive and transmit edge clocks, with their ``ECLKSYNCB`` and
``CLKDIVF``, are in that port's own bank, and the global clocks go through
``DCCA`` buffers (clock and reset plan).

Placement
---------

.. image:: floorplan.png

The picture shows where each top-level instance was placed in seed 1, the
committed seed, of release 1.5's run (``runs/2026-12-26-release-1-5``), one
colour per instance and one pixel per LUT or flip-flop, with the two regions
visible as the split between the ports' colours. It is a copy of the run
record's picture, which ``scripts/flow_picture.py`` draws from the seed's
routed design.

Changing the floorplan
----------------------

The instance prefixes in ``flow/floorplan.py`` must follow any rename of the
port instances in ``rtl/top/adapter_top.sv``. A region that is narrowed below
about 60 columns leaves its port too few logic cells at the release's
utilization (98.5 %). The region edges are in tiles, and nextpnr's placer
counts them inclusive.
