Tools of release 1.1
====================

Release 1.1 is a functional ECO on the routed 1.0 layout. The versions of the four tools are those of
``tools/README.rst``, and this folder holds what release 1.1 added that names them or quotes them. It is kept
apart from the rest of ``tools/`` because the 1.0 views name the last commit of the 1.0 layout's sources, and
those leave this folder out (``flow/handoff_header.py``).

Steps
-----

=======================================  ==============  ========================================================
step                                     tool            where
=======================================  ==============  ========================================================
synthesis of release 1.1                 gatesyn         ``make synth-1.1``, with the frozen ``tools/synth.tcl``
cone patch, placement of new cells,      laypnr          ``make eco1-layout`` (``eco/eco.mk``), as ``$(PNR)``
spare cells, incremental routing,
repair, final report
functional comparison of the cones       own script      ``eco/cone_patch.py`` (random-pattern signatures)
GDS merge                                KLayout         the layout flow's own merge step, variant ``eco1``
testbench runs of release 1.1            ``signoff``     ``make function-1.1`` (Verilator)
own checks on the ECO layout             Poppy, laypnr   ``make own-checks-1.1``
synthesis warnings against their list    own script      ``make check-synth-warnings``
=======================================  ==============  ========================================================

The ECO stages run laypnr with OpenROAD's commands only. laypnr has netlist and layout update commands of its
own for ECOs, which the stages do not use, so that another OpenROAD-based router can run them.

Synthesis warnings
------------------

gatesyn's log of either release holds 14 warnings, each listed with its reason in ``synth_warnings.toml``:

=======================  =====  =====================================================================================
message                  count  reason
=======================  =====  =====================================================================================
SV-276 (read past end)   11     the index is a slot or stripe number below six, or a byte count that stays in range,
                                wherever the value read is used; a bubble's read is never used
SV-250 (index out of     1      loop iterations of the packer's byte join that need an early byte count of three,
range)                          which never occurs
FLOW-064 (power-up X)    1      outputs unknown only from power-up until the APB port reset clears the response
                                registers
OUT-012 (dont_use cell)  1      the five clock gates are instantiated in their wrapper on purpose, and the script bars
                                the cell only against inferred gates
=======================  =====  =====================================================================================

Where a reason rests on behaviour, an assertion in release 1.1's RTL holds it in every bench run
(``a_slot_in_range`` in the ingest, ``a_live_stripe`` in the range coder and the packer, ``a_early_count`` in the
packer). ``make check-synth-warnings SYNTH_LOG="LOG ..."`` compares the Warning lines of each log with the list by
message id, file and signal, not by line, and fails on a warning that is not listed, one that is gone, a changed
text or a log that ends early. With ``WARNINGS_SOURCES=DIR`` it also checks that the assertions stand in that
source tree. CI runs it on both releases' logs.
