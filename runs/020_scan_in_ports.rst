020 The scan_in ports in the functional mode
============================================

Run 019's flat timing missed setup by 1.7 ps at SS on one path,
``scan_in[5]`` to ``u_tile_5/b_stage[0][60]/SI``, the first flop of scan
chain 5, and that was the one own check of ``make signoff`` that failed.
Run 020 is no flow run: it times run 019's final files again (the work
folder of run 019, unchanged) with the constraints of commit 002a67b.

Diagnosis
---------

The path carries scan data only. In the functional mode ``scan_en`` is
held at 0 by case analysis, so no scan flop selects its SI pin, and a
``scan_in`` port's value is never captured in that mode. The functional
SDC still timed the paths from the ``scan_in`` ports at 1 GHz against the
0.4-period control budget, while the shift mode times the same paths at
its 10 ns period. The flow already reads the functional SDC with
``scan_en`` free and gives every SI pin ten cycles (``PMB_SCAN_FREE``), so
the flow and sign-off differed here, and the tile's pin ``scan_in[0]`` is
an endpoint that the flow's ``*/SI`` pattern does not reach at the top.

Why the flat run missed where the top's view met is the tile's timing
view: ``write_timing_model`` gives each input pin a scalar setup and hold
constraint, written with no driving cell and so at an ideal input edge
(``flow/pmb_tile/abstract.tcl``), while at the
top ``u_tile_5/scan_in[0]`` sees 140.6 ps at SS through 46 ps of wire from
``input307`` (BUFx12f SLVT). That stays true for every tile input pin, and
is listed as a weakness of the views in the README.

Change (commit 002a67b)
-----------------------

- ``constraints/buxton_pmb.func.sdc``: outside the flow (``PMB_SCAN_FREE``
  unset), ``set_multicycle_path -setup 10`` and ``-hold 9`` from the
  ``scan_in`` ports, with the reason written above them. The hold check
  stays on the launch edge. The flow reads the file with ``PMB_SCAN_FREE``
  set, so the flow's constraints are unchanged.
- The exception's proof: ``make flat-timing`` walks the fan-out of each
  ``scan_in`` port on the flat netlist's timing graph (wires and
  combinational arcs) and fails unless every endpoint is the SI pin of a
  scan flop whose SE pin is at logic 0 under the mode's case analysis
  (``scripts/scan_cone.tcl``). ``make scan-cone-faults`` (part of ``make
  ci``) runs the same check on two small netlists in ``tests/cases/``: the
  clean one passes, and it fails where ``scan_in`` also reaches a plain
  flop's D pin and where ``scan_en`` is left free (SE at X).
- ``SIGNOFF_THREADS`` sets the sign-off command's jobs apart from the
  flow's ``THREADS``, and ``make release`` runs ``signoff run --release``
  on both levels.

Results
-------

``make scan-cone-faults``::

    PASS scan-in fan-out: 1 scan_in ports reach 1 endpoints, each the SI pin of a scan flop with SE held at 0
    FAIL scan-in fan-out: 1 faults, such as scan_in reaches u_plain/D, not the SI pin of a scan flop
    FAIL scan-in fan-out: 1 faults, such as scan_in reaches u_flop/SI, whose SE pin is at 'X', not 0
    scan-cone-faults: PASS, the clean case passes, the plain flop and the free scan_en fail

``make flat-timing`` on run 019's final netlists and sign-off's SPEFs
(2 threads a corner)::

    slow  PASS scan-in fan-out   8 scan_in ports reach 8 endpoints, each the SI pin
                                 of a scan flop with SE held at 0
          PASS setup all         WNS 4.9 ps, worst u_tile_4/n_stage[0][152] ->
                                 g_scan[4].u_lockup_mid.q/D
          PASS setup tile-to-tile WNS 297.1 ps
          PASS hold all          WNS 12.5 ps
          flat timing slow: PASS
    fast  PASS hold all          WNS 1.9 ps, worst u_tile_5/n_stage[0][137] ->
                                 u_tile_6/n_in[9]
          flat timing fast: PASS

``signoff run signoff/buxton_pmb.toml --only
exceptions,sdc,constrained,slack`` (7 jobs, 12 minutes) on the same
folder::

    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    figures: setup_slack_ns=0.005143 hold_slack_ns=0.004218 exceptions=7
             excepted_endpoints=20 multicycles=19

Sign-off's setup and hold figures are run 019's; the exceptions that its
record counts go from 5 to 7 and their endpoints from 4 to 20, which the
next ``make signoff --record`` writes to ``runs/signoff.csv``.

Not shown
---------

Whether the release run at 002a67b gives the same figures: its flow is
that of run 017 to 019 (the flow's constraints, scripts and thread count
are unchanged), so it should, but that is for its own record.
