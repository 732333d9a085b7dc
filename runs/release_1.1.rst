Release 1.1 run (a7ffa59)
=========================

Release 1.1 changes one build of release 1.0: the top after the kit-update ECO
(``dedup_top_eco``), whose flat timing missed setup at SS by 40.3 ps in the release 1.0 run
(``release_1.0.rst``). The ECO stage of the top gained flat rounds (95b072c, 9a28461,
``kit_eco_top.rst``, section "Flat rounds"). The run went on in the clone of the release 1.0 run
(``/work/dedup-release``, ``build/`` a link to its own cache folder), whose builds were made by
that run; the make's content stamps decide which stages run again.

How it ran
----------

- 21:47 clone at 95b072c, ``make -j2 top-eco bank-eco NUM_THREADS=5`` (the thread count of the
  release 1.0 run's ECO stages). The bank's ECO stage ran again, since its stamp hashes the stage
  script that both levels share, and wrote a database byte-identical to release 1.0's (sha256
  ``1116b305...``), in 1,430 s. The top's ECO stage ran from its start: the same main session as
  in release 1.0 (DRT-1231 in the first route, a second session, setup -7.3 ps, one Vt round of
  43 cells to +11.7 ps), then the new flat rounds and the hold pass (below).
- 22:37 ``make bank-eco-views``: the bank ECO's views were written again; all came out
  byte-identical except the SPEF copies, whose ``*DATE`` line differed. The top ECO's stamp hashed
  that SPEF (95b072c), so the next make would have run the top's ECO again with nothing changed.
  9a28461 hashes the SPEF without its date line.
- 22:40 clone at 9a28461. A sign-off run of the top ECO was started, and a make of the top ECO's
  two stamps alone, meant to show them unchanged, found the stamp in its new form, so the make ran
  the top's ECO stage again from its start while that sign-off run read its outputs. The sign-off
  run was stopped at 23:11 and its output is not used. The stage's second run (23:29) wrote a
  ``6_final.def`` byte-identical to the first's (sha256 ``6e357113...``, as hashed in the first
  run's GDS stamp); ``make top-eco`` then wrote the GDS again (11 s). The top ECO build of this
  release is that of ``make top-eco`` at 9a28461.
- 23:33 ``signoff run signoff/dedup_top_eco.toml -j 8 --record --out build/signoff/dedup_top_eco``
  (the make's command at 9a28461) beside ``make top-eco-views NUM_THREADS=4`` and the ECO's own
  checks; 00:00 ``make check-eco-flat-timing`` and ``make check-eco-ir`` on that run's outputs.
- 00:08 the run's row of ``runs/signoff.csv`` committed (a7ffa59), clone at a7ffa59, ``signoff
  run signoff/dedup_top_eco.toml --release -j 7 --out build/signoff_release/dedup_top_eco``.

The other three builds and their sign-off runs are those of release 1.0: their stages did not run
again (the bank ECO's wrote the same database), and the configurations, locked limits,
constraints, RTL and benches that their runs read are those of 45ffbe9. Since 45ffbe9 the
commits change records, the text of ``signoff/pending``'s ``flat_timing`` row, ``flow/eco.mk``,
``flow/stages/kit_eco.tcl``, ``scripts/flat_timing.tcl`` and the top ECO's row of
``runs/signoff.csv``.

Sign-off runs of the top ECO
----------------------------

.. code-block:: text

   signoff run signoff/dedup_top_eco.toml -j 8 --record --out build/signoff/dedup_top_eco      (9a28461)
   PASS  slack        36 of 36 items passed, 81 s
   PASS  frozen       6 of 6 items passed, 106 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dedup_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   signoff run signoff/dedup_top_eco.toml --release -j 7 --out build/signoff_release/dedup_top_eco   (a7ffa59)
   PASS  frozen       6 of 6 items passed, 96 s
           note: placement: frozen.except allows 4 changes
   PASS  drc          3 of 3 items passed, 2370 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dedup_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``--release`` run read the row that the ``--record`` run wrote (``record``, 17 of 17 items
within 2%) and passed every other check, among them ``coverage`` (99.7% of lines, 99.6% of
branches) and ``mutants`` (96.7% / 100%) without the two extra bench runs, the same figures as
release 1.0's ``--release`` runs of the tops.

=====================================  ==================  ==================
Figure (sign-off runs)                 top ECO, 1.0        top ECO, 1.1
=====================================  ==================  ==================
setup WNS, func SS                     +11.7 ps            +14.6 ps
setup WNS, shift SS                    +1820.2 ps          +1820.2 ps
hold WNS, FF / SS                      +8.1 / +35.2 ps     +8.1 / +35.2 ps
placed cells                           29,710              29,710
cells added / removed / resized /      44 / 4 / 49 / 0     44 / 4 / 342 / 0
moved
changed cells (goal at most 10%)       0.33%               1.31%
nets routed again                      132                 132
static IR, worst rail                  1.78%               1.78%
power, sustained workload              187.82 mW           187.83 mW
clock skew / insertion, own registers  33.1 / 478.6 ps     33.1 / 478.6 ps
router markers, DRC errors, LVS        0, 0, clean         0, 0, clean
=====================================  ==================  ==================

Own checks on the ECO build
---------------------------

.. code-block:: text

   make check-eco-levels   level_figures: PASS (bank 0 banned, SLVT 4.38%; top 0 banned, SLVT 4.04%, 29,710 cells; channels 11.898 um)
   make check-eco-scan     scan_shift_sim: PASS (bank), scan_shift_sim: PASS (top, ten chains, 0 mismatches)
   make check-eco-reset    reset_sim: PASS (netlist, 0 unknown samples)
   make check-eco-flat-timing   FAIL on skew alone:
     PASS func SS setup WNS 9.4 ps, TNS 0.0 ps (was -40.3 ps, TNS -356.8 ps) / hold WNS 33.9 ps / insertion 562.4 ps;  FAIL skew 121.3 ps (limit 100.0)
     PASS func FF setup WNS 231.8 ps / hold WNS 2.2 ps / insertion 418.7 ps / skew 87.3 ps
     PASS shift SS setup WNS 1820.2 ps / hold WNS 33.9 ps / insertion 562.4 ps;  FAIL skew 121.3 ps
     PASS shift FF setup WNS 2232.3 ps / hold WNS 2.2 ps / insertion 418.7 ps / skew 87.3 ps
   make check-eco-ir
     PASS VDD: bank 0.4174% + top 1.7843% = 2.2017%;  PASS VSS: bank 0.4993% + top 1.7581% = 2.2574%

The worst flat setup endpoint is now a row input, ``u_ingress0/pending_packets[0]_reg/D`` at
+9.4 ps, then the crossbar lines into ``u_bank7`` and ``u_bank3`` at +10.7 ps and more. The flat
skew (121.3 ps at SS) is the frozen build's open item (``signoff/pending``, row ``clock_skew``);
the flat rounds leave the clock tree alone.

Views
-----

``make top-eco-views NUM_THREADS=4`` at 9a28461 wrote ``build/views/dedup_top_eco`` again from the
new build (LEF, Liberty at SS, TT and FF each in its own session, netlist, SPEF per corner, SDC
per mode, GDS). The other three sets are those of release 1.0.

What was not run
----------------

- No ``make signoff`` from an empty build folder at a7ffa59: the builds of the bank, the bank ECO
  and the top are those of the release 1.0 run, which itself moved between commits.
- The three other configurations were not signed off again at a7ffa59; their release 1.0 runs
  stand (bank and bank ECO at 6c9872a and f8cba1a, top at 45ffbe9 and f8cba1a).
