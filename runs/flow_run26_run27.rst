=====================================================
Release 1.3's layout kept by digest, runs 26 and 27
=====================================================

Release 1.4 changes only the bench, so both layouts of release 1.3 must
stay exactly as released. Until now make checked only release 1.2's cells,
which a metal-only ECO never moves, so a change in the ECO's routes would
have passed unseen. We added a second digest, of every cell and of every
net's wires and vias with the supply nets, and made the ECO's sign-off wait
for it. We also took two pieces of code that the ECO stage had copied into
one place each. Run 26 rebuilt the ECO layout with both changes, and run 27
made the ECO stage's retry on a net without pin access run for the first
time. Both used 8 threads on a copy of run 25's base build.

What changed
============

``wire_digest`` in ``flow/eco_digest.tcl`` writes each net by name, its
wire as the database encodes it (one opcode and datum per entry) and each
box and via of its special wires, and hashes the text. We take the raw
encoding because the Tcl decoder cannot read a patch rectangle, and the
wire path iterator skips them. ``flow/eco_final_check.tcl`` reads the final
database through ``flow/open.tcl`` and compares both digests with
``eco/release_1.3.digest``, which ``make eco-final-digest`` wrote from run
25's ECO database. ``$(ECO)/final_digest.txt`` is a prerequisite of
``signoff-eco``, and the fault ``eco_final_digest`` in
``signoff/rmsc-eco.toml`` plants one wrong digit.

``flow/eco_metal.tcl`` now reads the views by sourcing ``open.tcl``, which
stays unchanged, with ``BUILD`` naming the base build while the design is
read. That also loads the slow corner's Liberty views, and with them the
global router would rank nets by slack (in run 25 it printed ``GRT-0300
Timing is not available, setting critical nets percentage to 0``). The
stage therefore passes ``-critical_nets_percentage 0`` to both incremental
calls. The marker count and the open-net search are procedures in
``flow/route_checks.tcl``, which ``eco_route.tcl`` and ``eco_metal.tcl``
both source, so the base reruns from its ECO stage.

Run 26
======

Only two stamps changed against run 25's build, ``build/rmsc/eco.sum`` and
``build/rmsc-eco/eco_metal.sum``. The base ECO stage was started three
times and never finished. Mutant draws on the same machine took about
30 GB at their peaks, and the kernel killed the router twice::

  Out of memory: Killed process 9524 (openroad.bin) total-vm:16773604kB, anon-rss:16160604kB
  Out of memory: Killed process 30247 (openroad.bin) total-vm:16632424kB, anon-rss:15796108kB

The second attempt ran with ``MALLOC_ARENA_MAX=2`` to lower the router's
memory, but its pin access slowed about eightfold (30,000 of 57,189 groups
in 20 minutes, against 4.3 minutes for all in run 25), so we stopped it.
The third attempt wrote its database and was killed during the extraction
that follows, and make deleted the database. Up to that point its log
equals run 25's line for line, apart from times and memory, with the same
263 changes from the four sessions::

  eco_route swaps 13 hold_buffers 255
  Total wire length = 450005 um.
  Total number of vias = 866874.
  eco_route drc_markers 0
  eco_route decap_cells 75508 area_um2 15352.0 filler_cells 54558 area_um2 1142.7

We then put back run 25's ``5_3_eco.odb`` and ran ``make -o
build/rmsc/5_3_eco.odb build/rmsc-eco/final_digest.txt``. The base final
stage did not rerun, since its stamp was unchanged. The ECO stage took 848
s, its final stage 38 s, and the whole target 15 minutes. It found the same
start digest, the same 28 spares and every ``eco_metal`` line of run 25,
and the check passed::

  eco_final cells built:       sha256 0daed8f5...1197c0 cells 227184
  eco_final cells release 1.3: sha256 0daed8f5...1197c0 cells 227184
  eco_final wires built:       sha256 6350a3ca...964ced nets 91178 wire_entries 8700804 special_shapes 97523
  eco_final wires release 1.3: sha256 6350a3ca...964ced nets 91178 wire_entries 8700804 special_shapes 97523
  eco_final digest matches release 1.3

Both ECO databases, ``5_3_eco.odb`` and ``6_final.odb``, are byte for byte
run 25's. In a scratch copy of the project with the fault's patch applied,
``make build/rmsc-eco/final_digest.txt`` failed as it must::

  eco_final wires built:       sha256 6350a3ca...964ced nets 91178 wire_entries 8700804 special_shapes 97523
  eco_final wires release 1.3: sha256 7350a3ca...964ced nets 91178 wire_entries 8700804 special_shapes 97523
  Error: eco_final_check.tcl, 41 eco_final: the final database's digest differs from release 1.3's
  make: *** [flow/eco.mk:92: build/rmsc-eco/final_digest.txt] Error 1

=========================  ===================================  ===================================
digest                     run 25                               run 26
=========================  ===================================  ===================================
base cells                 ``0daed8f5...1197c0``, 227,184       not rebuilt (run 25's database)
base wires                 ``4347958c...30f2d``, 91,150 nets    not rebuilt (run 25's database)
ECO cells                  ``0daed8f5...1197c0``, 227,184       ``0daed8f5...1197c0``, 227,184
ECO wires                  ``6350a3ca...964ced``, 91,178 nets   ``6350a3ca...964ced``, 91,178 nets
=========================  ===================================  ===================================

Run 27
======

Run 27 ran ``make build/rmsc-eco/5_3_eco.odb`` at commit 744f9f9 in a
scratch clone whose ``eco/access_nets.txt`` kept only its comment lines, on
a copy of run 25's base build. All three attempts were killed for memory in
the detailed route, each at 16.2 to 16.5 GB, so the retry has still not
run. The last attempt got furthest. It printed ``eco_metal access nets
routed again: 0``, ended the router's 0th iteration at 165 violations and
followed run 25's counts through 90% of the 1st iteration (56 violations),
with no ``DRT-1231`` before the kill::

  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 90% with 56 violations.
  Command terminated by signal 9
  stage eco_metal 964.56 s
  make: *** [flow/eco.mk:50: build/rmsc-eco/5_3_eco.odb] Error 1

The loop gave up at once, as it should, since no ``eco_metal retry`` line
was printed. Whether run 24's net (``register_config[84]``) loses its pin
access again with the list empty is still unknown.

What failed or went unchecked
=============================

- The base layout was not rebuilt from its ECO stage, so the change to
  ``eco_route.tcl`` is shown only by a log equal to run 25's up to the
  kill. A build with no draws beside it must rebuild the base, and its
  ``6_final.odb`` must give both base digests of the table above.
- Run 27 did not reach the point where run 24 lost the pin access, so
  the retry, the net it lists and its second attempt are still unchecked.
- No sign-off ran on these commits. The fault ``eco_final_digest`` was
  seen to fail by hand in a scratch copy, not through the command's faults
  check.
- ``flow/detail_route.tcl`` still counts its markers in lines of its own,
  since a change there reruns the base from its detailed route.
- The retry loop in ``flow/eco.mk`` writes each attempt over
  ``eco_metal.log``, so only the retry line of a failed attempt stays in
  make's output.

Runs 28 and 29 have since closed the first two items. Run 28 ran the retry
to its end, and run 29 rebuilt the base with both of its digests unchanged
(``release_run28_run29.rst``).
