Release 1.2 trial
=================

R22 is the first ``make signoff`` with release 1.2's change. It ran in a
copy of R21's build folder, whose stages up to the ECO were reused by their
digests, so it is a trial and not the release run. Its release 1.1 half
rebuilt the views (their inputs were newer by date) and then passed every
step::

    SIGNOFF PASS dpd_est: 30 passed; not applicable: frozen, antenna, levels, faults
    base: the rebuilt final database equals R21's, sha256 765b6b4896bc25ed...

Patch
-----

The patch found every net it reads by function or by RTL register and
port names, as the specification's section "Release 1.2 patch" lists, took
17 spare cells from groups 48 to 51 and stitched ``spare_48_sdfh0`` into
chain 7 between ``request_operand[20]`` and ``request_code[1]``::

    patch: write (psel & penable & pwrite & ~reg_reset): 1 nets, _010434_
    patch: IRQ_CAPTURE is spare_48_sdfh0 at (111.7, 132.6) um, the pclk spare flop nearest the register file centre (121.2, 137.4) um
    patch: 17 spare cells taken, 39 nets to route

Routing
-------

The first version routed every patch net whole in the scratch session,
existing nets included. Its first attempt found both ``NAND2`` of group 48
under an ``M2`` wire of ``_013643_``, and the second routed with no router
marker. Sign-off's ``routing`` check then failed with 14 corner-spacing
faults on ``M2`` and ``M3`` between patch wires and held wires, which the
scratch router, seeing the held nets as special nets, had not checked::

    FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M2: 6 ... _010434_ and _035846_ at 111.953 139.185 um ...
        fail rules/Corner_Spacing/M3: 8 ... _002014_ and eco1_read_7_n at 120.627 132.671 um ...

Every other check of that trial passed, ``frozen``, ``equiv``, ``rtl``,
``slack`` and ``gatesim`` among them. Keep-outs at the markers alone did
not cure it: the existing nets that gained a pin, such as the write strobe
``_010434_``, could then no longer reach their own pins in the dense
register file, where only their original wiring fits.

The fix keeps the wire of every net that only gains pins and routes a
branch from the new pins to a tap on that wire, and checks the spliced
database with the router's rule check against the base, turning each new
marker on a patch net into a keep-out for the next attempt. R22's folder
had lost its first change database to a failed build by then, so the
second version was built in a copy of it, from the same base:

=======  ==========================================  ================
Attempt  Result                                      Keep-outs after
=======  ==========================================  ================
1        two spare ``NAND2`` pins blocked            0
2        routed; 7 new corner-spacing markers        7
3        routed; 2 new corner-spacing markers        9
4        routed; no marker that the base lacks       9
=======  ==========================================  ================

The branches join their kept wires with no marker, and each attempt's
router run took 10 to 11 minutes, most of it in search-and-repair
iterations that cannot clear the overlap of a branch with its own held
wire in the scratch session.

Checks of the change
--------------------

The change's checks ran as the targets that ``make signoff`` runs after
release 1.1's, on the second version's database::

    base: the rebuilt final database equals R21's, sha256 765b6b4896bc25ed...
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for dpd_est_eco1: run once with --record, and commit it
    SIGNOFF FAIL dpd_est_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``record`` fails by construction on the first run of a configuration.
``signoff run --record`` then wrote the change's rows from the same
database (see below). The figures that the frozen goals judge are 0 cells
added, removed, moved and resized and 39 nets rerouted. Setup (+18.5 ps at
SS) and hold (+2.2 ps at FF) are R21's, since no path of the core clock
changed. The patch's own paths, from ``eco/patch_paths.tcl`` with
sign-off's parasitics:

======  ======  ===========  ==========
Mode    Corner  Worst setup  Worst hold
======  ======  ===========  ==========
func    SS      +833.2 ps    +60.5 ps
func    FF      +1278.2 ps   +18.6 ps
shift   SS      +833.2 ps    +81.7 ps
shift   FF      +1278.2 ps   +37.0 ps
======  ======  ===========  ==========

The worst hold is the scan hop from ``request_operand[20]`` into the new
flop's ``SI``, so no buffer was needed on it. The clock report, clock-pin
slew, target, spare and four-state scripts, the scan-shift simulation
through the traced chains and the bench cases on release 1.1's RTL passed
on the changed database with R21's clock figures to 0.1 ps. The power
script first failed, because it built release 1.1's bench, whose ``INFO``
check rejects revision 1::

    [163.300 ns] ERROR INFO does not hold a TAPS of 3 to 5 with three coefficients per tap

It now takes the design file of the bench it builds, and the change's
target passes the patched one. Idle power is 5.64% of full load at SS
(1.384 of 24.537 mW), as in R21::

    idle standard-cell power 5.64% of full load at SS, limit 15% PASS
    POWER WINDOWS PASS

``signoff run signoff/dpd_est_eco1.toml --record`` on the same database
then ended ``SIGNOFF PASS dpd_est_eco1: 30 passed; not applicable:
antenna, levels, faults, record`` and added the change's 18 rows to
``runs/signoff.csv`` beside R21's. The release run is to renew them from
its own database.

What was not run
----------------

The release run, a clean-checkout ``make signoff`` of one commit, was not
made. The change's checks ran as the make targets of ``make signoff``, in
the copy of R22's folder, and not as one ``make signoff``.
