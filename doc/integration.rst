==============================
Ionian-RMSC integration notes
==============================

These notes are for the owner of the level above the block. The ports, the
registers and what they do are in *Ionian-RMSC interface*, and the design in
*Ionian-RMSC remosaic engine: specification*.

Hand-off views
==============

``make views`` writes the hand-off set into ``build/rmsc/views``:

=====================  ====================================================
file                   content
=====================  ====================================================
``rmsc.gds``           the block's layout, standard cells as instances and
                       the fakeram macros as references
``rmsc.lef``           abstract: outline, pins, obstructions on M1 to M7
``rmsc_slow.lib``      timing model at the slow corner (SS, 0.63 V, 100 C)
``rmsc_fast.lib``      timing model at the fast corner
``rmsc.v``             final netlist with scan
``rmsc_slow.spef``     parasitics of the final layout at each corner
``rmsc_fast.spef``
``rmsc_func.sdc``      constraints of each mode as used for sign-off
``rmsc_shift.sdc``
=====================  ====================================================

Each timing model is written in an OpenROAD session with its corner alone
and from constraints without a driving cell on the clock ports, because with
several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the top level.

The abstract obstructs M1 to M6 over the whole block and M7 everywhere but
the reserved tracks. Every third M7 track is kept free of the block's own
wiring and stays open in the abstract across the full height, so the top
level can run its sensor and DMA buses over the block. ``scripts/check_abstract.py``
fails the views if any reserved track is covered.

Clocks and budgets
==================

``core_clk`` enters at the north-west corner and ``hclk`` on the west edge.
The port budgets count from the mean clock arrival at the block's port
registers, so the top level balances its clock to the block's insertion
delay at the clock pins, as given in the run record of the routed run, and
only the skew at the port registers (at most 30 ps) is left against the
budgets.

Every input and output is registered next to its pin, with two exceptions
that the budgets include. ``bay_ready`` and ``axi_arready`` each pass one or
two gates that choose whether the held output register reloads, so that a
stream with registered valid and ready can still move one word a cycle. The
AHB address phase is decoded straight from the pins into the response
registers, within the 1,325 ps left of the ``hclk`` period.

Power
=====

The block's supplies are VDD and VSS, with pins on M9. The specification's
static IR-drop limit of 3% per rail is the block's share. Feed the straps
from the top level's M9 grid over their whole length.

Resets
======

The three resets are asynchronous inputs, each synchronized inside the
block for assertion and release, and each must stay low for at least four
cycles of its clock. They may be asserted in any order. In scan mode the
synchronizers are held released.
