Run record: adapter-first-synth
===============================

We ran ``make synth`` and ``make synth-pack`` on ``adapter_top`` for the
first time on 2026-12-21, with the release flow's settings. The first attempt
stopped in elaboration. After the fix below, synthesis completed twice,
because the walker RTL changed while the first run was going. This record
gives the second run. It was on commit ``d0c126d`` with local changes in
``rtl/walker``, so it is a snapshot of RTL in progress, and its synthesized
sources have the content digest ``dfc268bab4f15ca4``. Packing failed, and
no place and route was run.

Elaboration failure and fix
---------------------------

slang rejected ``rtl/ctx/ctx_async_fifo.sv``, which read ``read_gray``
before declaring it::

   rtl/ctx/ctx_async_fifo.sv:55:45: error: identifier 'read_gray' used before its declaration
   Build failed: 1 error, 0 warnings

Verilator accepts this, so unit lint had not shown it. The declaration was
moved ahead of its use in the unit. The flow was not relaxed with
``--allow-use-before-declare``.

Utilization after synthesis
---------------------------

Synthesis took 18 minutes. The design does not fit the device.

================================= ======= ====== ======
Resource                          Design  Device Budget
================================= ======= ====== ======
LUT4, carry cells counted as two  112,249 83,640 48,000
flip-flops                        53,259  83,640
EBR (DP16KD)                      136     208    150
distributed RAM (TRELLIS_DPR16X4) 1,809
PLL                               4       4      4
DSP                               0       156    0
================================= ======= ====== ======

The LUT4 figure is 98,273 LUT4 plus 6,988 carry cells, before packing. The
first completed run, on the walker RTL of an hour earlier, gave 112,028.

By top-level instance, counting LUT4 with carry halves. For the per-port
units the port 0 copy is shown, and port 1 is within 16 % of it.

================ ====== ====== ===
Instance         LUT4   FF     EBR
================ ====== ====== ===
ports[0].walker  30,979 11,769 32
ports[1].walker  31,005 11,763 32
ports[0].streams 6,157  4,895  0
ports[0].tracker 5,468  2,243  8
ports[0].link    3,712  2,428  11
contexts         3,211  1,849  12
ports[0].command 2,885  1,807  7
backend          1,406  1,770  8
================ ====== ====== ===

The two walker ports take 62,000 LUT4 against 15,200 budgeted for all eight
lanes. yosys warns "asynchronous load value missing" for 192 variables of
``walker_lane`` and 32 in ``command_unit``, ``read_stream`` and the context
unit. These are assigned in a process with an asynchronous reset whose reset
branch leaves them out, and 42 memories of the design were mapped to
flip-flops (``using FF mapping for memory``). A table written from a process
with a reset cannot become RAM, so moving such writes to a process without
reset is the likely first step. It was not tried here.

Packing failure
---------------

nextpnr stopped while packing::

   ERROR: Failed to pack flipflop 'sram.addr_q_TRELLIS_FF_Q_19' with 'syn_useioff' set into IOLOGIC.
   ERROR: Packing design failed.

The output of this flip-flop drives the pin ``sram_addr[19]`` and also the
D input of a flip-flop in ``contexts.controller`` (net names
``track_second``, ``sram_address``). Both nets carry context-unit names,
so the context unit appears to keep its own registered copy of that address
bit with the same input and clock, and yosys merged the two. The I/O
flip-flop then has a fabric load and cannot be placed in the
I/O cell. The I/O ring alone packs, because it has no such copy. The
register in the I/O cell must have the pin as its only load, so the copy
must differ from it or be taken from before the I/O register.

What was not run
----------------

- Place and route, because the netlist neither packs nor fits.
- Lint on ``adapter_top`` was run and fails with 50 unwaived warnings,
  listed in the known issues, and is not part of this record.
