signoff_20: release run of releases 1.0 to 1.6 with the verdict that lists the missed targets
=============================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``3e656d0`` beside an empty build
folder, with the thread counts pinned as in every run, and took 146 minutes. The commit is ``signoff_19``'s
with the release verdict that passes the project's own rows of ``signoff/pending``. Every release ended in SIGNOFF
PASS under the release bars, the routed DEF, netlist and SPEF of all seven equal their sums (21 of 21 files
``OK``), the rebuilt views equal the committed ones, and the record check held every figure to
``runs/signoff.csv``. The own checks gave what ``signoff_19`` gave: the latency check misses in the held pixels
alone, as listed, and the floorplan checks of releases 1.5 and 1.6 report their listed misses at 63.07% and
59.03%::

   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS lic_engine_1g25_sram: 32 passed; not applicable: antenna, levels
   own checks of each release: 6 passed, 1 listed misses, 0 failed (release 1.5: 5, its views check apart)
   signoff verdict: signoff/pending lists utilization-1.5, a missed target that the sign-off does not judge
   signoff verdict: signoff/pending lists utilization-1.6, a missed target that the sign-off does not judge
   signoff verdict: signoff/pending lists latency-held-pixel, a missed target that the sign-off does not judge
   signoff verdict: 7 runs as required

Release 1.6's hand-off netlist and SPEF have the sums of ``signoff_18`` (``f9754eb9`` and ``a682f8b2``). The
run ran beside a CI run of commit ``28b3ad2`` for its last 40 minutes.
