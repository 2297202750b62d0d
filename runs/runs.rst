Layout runs
===========

Each row is one layout of ``lic_engine`` from the synthesized netlist. Setup is the worst slack at the slow corner
(SS) and hold the worst at the fast corner (FF), both in ps. Routed rows take them from the sign-off command
(``signoff run signoff/lic_engine.toml --only slack,electrical``) on the routed DEF, and the placed row from the
flow's estimate with ideal clocks. TNS is the sum of the negative setup slacks. Overflow is that of the final global
route, DRC the router's violation count after detailed routing, and area the standard-cell area without fillers and
taps, in um2.

==================================  =========  =====  ====  =====  ========  ===  =====  ===========
run                                 stage      setup   TNS   hold  overflow  DRC  area   commit
==================================  =========  =====  ====  =====  ========  ===  =====  ===========
placed                              placement   +5.9     0   -1.4  0         --   4,994  ``079777d``
`route_1 <route_1.rst>`_            GDS        +21.0     0   +5.1  0         0    5,240  ``c9f5c67``
`eco_trial <eco_trial.rst>`_        ECO        +23.6     0  +10.6  0         0    5,261  ``c9f5c67``
`route_2 <route_2.rst>`_            GDS        +37.5     0   +5.0  0         0    5,241  ``1083501``
`route_3 <route_3.rst>`_            GDS        +25.2     0   +6.1  0         0    5,246  ``42ba9b9``
`route_4 <route_4.rst>`_            failed        --    --     --  10        0    5,214  ``42ba9b9``
`route_5 <route_5.rst>`_            GDS        +66.0     0   +5.9  0         0    5,172  ``ba07e5c``
`signoff_1 <signoff_1.rst>`_        sign-off   +28.7     0   +4.7  0         0    5,278  ``e452994``
`signoff_2 <signoff_2.rst>`_        sign-off   +19.5     0   +6.1  0         0    5,283  ``5b72dff``
`signoff_3 <signoff_3.rst>`_        stopped       --    --     --  --        --   --     ``3dcf4e5``
`signoff_4 <signoff_4.rst>`_        sign-off    +100     0   +6.5  0         0    5,312  ``765fc02``
`route_6 <route_6.rst>`_            GDS        +80.0     0  +15.9  0         0    5,464  ``fe15162``
`signoff_5 <signoff_5.rst>`_        sign-off   +80.0     0  +15.9  0         0    5,464  ``228dfa5``
`signoff_6 <signoff_6.rst>`_        release    +80.0     0  +15.9  0         0    5,464  ``31baf48``
`eco1_1 <eco1_1.rst>`_              ECO 1.1    +80.0     0  +15.4  0         0    5,508  ``035185b``
`signoff_7 <signoff_7.rst>`_        sign-off   +80.0     0  +15.4  0         0    5,508  ``0e412d0``
`signoff_8 <signoff_8.rst>`_        release    +80.0     0  +15.4  0         0    5,508  ``7683ee1``
`grade_probe <grade_probe.rst>`_    probe      -17.7  -191  +41.3  --        --   5,508  ``3c2281a``
`grade_1 <grade_1.rst>`_            GDS 1.2    +79.8     0  +14.7  0         0    5,554  ``0ac8f6c``
`grade_2 <grade_2.rst>`_            GDS 1.2    +75.8     0  +14.3  0         0    5,581  ``7beb33f``
`signoff_9 <signoff_9.rst>`_        sign-off   +75.8     0  +14.3  0         0    5,581  ``b750b0e``
`signoff_10 <signoff_10.rst>`_      release    +75.8     0  +14.3  0         0    5,581  ``bf4c918``
`eco13_1 <eco13_1.rst>`_            ECO 1.3    +75.9     0  +14.5  0         0    5,581  ``b9bb622``
`signoff_11 <signoff_11.rst>`_      sign-off   +75.8     0  +14.5  0         0    5,581  ``5afd39b``
`signoff_12 <signoff_12.rst>`_      release    +75.8     0  +14.5  0         0    5,581  ``88aa516``
`lp_1 <lp_1.rst>`_                  GDS 1.4    +85.9     0  +13.1  0         0    5,489  ``f466b7c``
`signoff_13 <signoff_13.rst>`_      sign-off   +85.9     0  +13.1  0         0    5,489  ``f466b7c``
`signoff_14 <signoff_14.rst>`_      release    +85.9     0  +13.1  0         0    5,489  ``e051d58``
compact_1 trial 1                   placement     --    --     --  --        --   --     --
compact_1 trial 2                   placement     --    --     --  --        --   --     --
compact_1 trial 4                   placement  -89.2  -325   -3.2  --        --   --     ``581f325``
`compact_1 <compact_1.rst>`_        GDS 1.5    +76.0     0  +11.0  0         0    5,455  ``581f325``
`signoff_15 <signoff_15.rst>`_      sign-off   +76.0     0  +11.0  0         0    5,455  ``e740c87``
`signoff_16 <signoff_16.rst>`_      release    +76.0     0  +11.0  0         0    5,455  ``cc9c852``
sram_1 trials 1 to 3                global     +70.9     0     --  1         --   --     --
sram_1 trial 4                      global     +68.4     0     --  0         --   --     --
`sram_1 <sram_1.rst>`_              GDS 1.6    +77.0     0  +15.5  0         0    5,638  ``f800e19``
`signoff_17 <signoff_17.rst>`_      sign-off   +77.0     0  +15.5  0         0    5,638  ``4065403``
`signoff_18 <signoff_18.rst>`_      release    +77.0     0  +15.5  0         0    5,638  ``cdd137f``
`signoff_19 <signoff_19.rst>`_      release    +77.0     0  +15.5  0         0    5,638  ``1509ce6``
`signoff_20 <signoff_20.rst>`_      release    +77.0     0  +15.5  0         0    5,638  ``3e656d0``
==================================  =========  =====  ====  =====  ========  ===  =====  ===========

The placed row is the layout that ``route_1`` and ``route_2`` start from. Later runs start from the netlists of
later RTL, and ``route_4`` stopped on checks of the flow before sign-off. The ECO trial's slacks are the flow's
own, on its extraction, because it was a test of the ECO stage with raised margins and was not signed off.

``signoff_1`` is the first whole sign-off, on the RTL with one front stage fewer, from a clean checkout, and
``signoff_2`` the first that passed, with the grid of `ir_drop <ir_drop.rst>`_. ``signoff_3`` tried a setup margin
in the repair and was stopped, and ``signoff_4``, with the margin after the clock tree alone, signed the block off.
``route_6`` moved
the layout into the outline frozen at 53% of the L, where a macro off its track phase first broke the router, and
``signoff_5`` signed it off there. ``signoff_6`` is the release run of 1.0 on the same layout, and
`stage_report <stage_report.rst>`_ keeps the main lines of its latency and stage-balance report. The
attempts on the stage balance are recorded in `stage_balance <stage_balance.rst>`_, and the first synthesis in
`synthesis <synthesis.rst>`_. The routed layout of 1.0 is drawn in ``lic_engine_routed.png``.

The last three rows are release 1.1, the ECO on the routed 1.0 layout (``signoff/lic_engine_eco1.toml``), and
their area includes the spare cells. ``eco1_1`` is the ECO itself, whose slacks come from the sign-off command's
``--only`` run on its DEF, ``signoff_7`` its whole sign-off with ``--record``, and ``signoff_8`` the release run
of both releases from a clean checkout, in which 1.0 came out as in ``signoff_6``. The ECO layout is drawn in
``lic_engine_1.1_routed.png``.

The rows from ``grade_probe`` on are release 1.2, the 1.25 GHz grade (``signoff/lic_engine_1g25.toml``), timed at
800 ps. ``grade_probe`` is release 1.1's routed layout timed unchanged at 800 ps by the project's own probe, whose
hold figure is at SS. ``grade_1`` and ``grade_2`` are the grade's two layouts, with the sign-off command's slacks
on their DEFs. ``grade_1`` kept release 1.0's pin placer and failed the frozen pins, and ``grade_2`` is the layout
that was signed: ``signoff_9`` is its whole sign-off with ``--record``, and ``signoff_10`` the release run of all
three releases from a clean checkout, whose sums of each release's routed DEF, netlist and SPEF stand in
``release_sums.sha256``. The grade's layouts are drawn in ``lic_engine_1.2_attempt1_routed.png`` and
``lic_engine_1.2_routed.png``.

The rows from ``eco13_1`` on are release 1.3, the held pixel as a metal-only ECO of release 1.2's routed layout
(``signoff/lic_engine_1g25_eco1.toml``), timed at 800 ps. ``eco13_1`` is the ECO itself, whose slacks come from the
sign-off command's ``--only`` run on its DEF, ``signoff_11`` its whole sign-off with ``--record``, and
``signoff_12`` the release run of all four releases from a clean checkout, in which 1.0, 1.1 and 1.2 came out with
the sums of ``release_sums.sha256`` and whose sums of 1.3's routed DEF, netlist and SPEF were added to it. The ECO
layout is drawn in ``lic_engine_1.3_routed.png``, and the new wiring of its patched nets in
``lic_engine_1.3_patch.png``.

The rows from ``lp_1`` on are release 1.4, a new layout of release 1.3's function with gated clocks
(``signoff/lic_engine_1g25_lp.toml``). ``lp_1`` is its layout, whose slacks are the sign-off's, and
``signoff_13`` its whole sign-off with ``--record`` in the working build. ``signoff_14`` is the release run of
all five releases from a clean checkout, in which 1.0 to 1.3 came out with the sums of ``release_sums.sha256``,
1.4 equal to ``signoff_13``, and whose sums of 1.4's routed DEF, netlist and SPEF were added to it. The layout is
drawn in ``lic_engine_1.4_routed.png``.

The rows from ``compact_1`` on are release 1.5, release 1.4's netlist in a smaller L
(``signoff/lic_engine_1g25_compact.toml``). The trials are placements of other arrangements and outlines (trials 1
and 2 stopped at the placed checks, on the drop and on the room before a macro's pins, and ran on settings that
were never committed as such: the macro script of ``581f325`` with the CDF row at another height or in another
order). ``compact_1`` is the layout
that was kept, whose slacks are the sign-off's, and ``signoff_15`` its whole sign-off with ``--record`` in the
working build. ``signoff_16`` is the release run of all six releases from a clean checkout, in which 1.0 to 1.4
came out with the sums of ``release_sums.sha256``, 1.5 equal to ``signoff_15``, and whose sums of 1.5's routed DEF,
netlist and SPEF were added to it. The layout is drawn in ``lic_engine_1.5_routed.png``.

The rows from ``sram_1`` on are release 1.6, release 1.5's function with the CDF store in two SRAMs in release
1.4's outline (``signoff/lic_engine_1g25_sram.toml``). The trials are global routes of other macro arrangements on
working copies of the macro script (their setup is the flow's figure at global routing, the best of trials 1 to 3
shown). ``sram_1`` is the layout that was kept, whose slacks are the sign-off's, and ``signoff_17`` its whole
sign-off with ``--record`` in the working build. ``signoff_18`` is the release run of all seven releases from a
clean checkout, in which 1.0 to 1.5 came out with the sums of ``release_sums.sha256``, 1.6 equal to ``signoff_17``,
and whose sums of 1.6's routed DEF, netlist and SPEF were added to it. The layout is drawn in
``lic_engine_1.6_routed.png``.

``signoff_19`` is a release run of all seven releases after the latency check and the floorplan checks of
releases 1.5 and 1.6 were set to the requirements' figures. Every layout came out with the sums of
``release_sums.sha256`` and every release ended in SIGNOFF PASS, and the checks report the two misses that
``signoff/pending`` lists. The run failed in its last step, the release verdict, on those rows.
``signoff_20`` is the release run of commit ``3e656d0``, whose verdict lists those rows, and it passed with the
same figures.

