r22: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_CORES=14 THREADS=8`` in a fresh clone of commit
eac125f (release 1.3's code, 2d308ff, and its records) with an empty build
folder and an empty HOME, 21:48 to 23:22 (93 minutes), exit status 0. It
synthesized and laid out release 1.0's base, release 1.2's base, metal-only
and relaid dual revisions and the 1.25 GHz grade's two, made their views,
ran the sign-off command without flags (so the record check compared every
run with runs/signoff.csv) and every own step, then compared the abstracts.

::

    SIGNOFF OPEN mataura_imd (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, faults
    SIGNOFF OPEN mataura_imd_dual_metal (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, faults
    SIGNOFF OPEN mataura_imd_dual (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mataura_imd_fast: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mataura_imd_dual_fast: 30 passed; not applicable: lock, antenna, levels, faults

76 own steps printed ok and none FAIL, among them equivalence-routed
(EQUIVALENT) for both grade revisions and check-lef-pair of the base against
release 1.0, dual, dual_metal, fast and dual_fast. The record check passed in
all five. The lock check is not applicable in a clone outside the working
tree, which has no locked limits beside it; runs in the working tree (r20,
r21) passed it. Release 1.2's open items are their listed goals on the
cells' power (signoff/pending), as in r17 and r20.

The clean build's layouts equal the release runs' bit for bit: release 1.0's
base r08's and release 1.2's three r17's digests (scripts/compare_released.py),
and the grade's two the netlists, DEF and GDS of r19/r20.
