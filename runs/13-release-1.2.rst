Release run of 1.2
==================

First release run
-----------------

Commit 4e070b2 was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release``. The layout of release 1.1 was rebuilt and its sign-off passed with the release bars (``SIGNOFF PASS torun_pbe: 29 passed``), and its own checks, the reset check and equivalence passed after it. The ECO's sign-off then stopped in three checks::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco/synth/torun_pbe.v
    ERROR equiv        0 of 1 items passed, 66 s
    ERROR gatesim      12 of 13 items passed, 542 s

``make signoff`` built the changed block but not the synthesis of the patched RTL, which only ``make eco-equiv`` needs among the earlier targets, and the working folder of the whole run of record 12 still held it. The run was stopped, and commit 314b2f3 has ``make signoff`` synthesize the patched RTL before the ECO's sign-off.

Release run
-----------

Commit 314b2f3 was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release`` (55.1 minutes). The final DEF of release 1.1 equals that of commit e9dad55 byte for byte (MD5 ``90f70ffd``), and the final DEF of the changed block equals that of the whole run of record 12 (MD5 ``5c615398``). The run gave::

    SIGNOFF PASS torun_pbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS torun_pbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

After each sign-off the own checks with their failing cases, the four-state reset check with its failing case, the correlation check (the wire-delay error of 7.4% listed as pending, every other row met) and the equivalence of the routed netlist with its RTL (proved, the patched RTL for the changed block) passed. The ECO's own checks included the floorplan and scan targets, scan shift through all 16 chains and the clock group with its failing case.

``make eco-handoff`` built the hand-off of the changed block (32 files, ``BLOCK.txt`` naming release 1.2, the chain lengths and order under ``scan/``) and held it to sign-off:

- every port arc of the three views against the flat timing: 1,788 arcs, optimism at most 0.2 ps (``scan_out[3]`` at SS), largest pessimism 10.8 ps (hold of ``vertex_data[62]`` at SS, within its 20.9 ps share); ``union_ready``'s hold arcs are 19.5 ps (SS) and 14.6 ps (TT) within their share;
- setup and hold of the hand-off netlist, SPEF and SDC against sign-off: within 0.07 ps (``func`` setup at FF);
- both failing cases failed as they must (the hold uncertainty raised to 12 ps read 4.0 ps low; the views as written had 1,080 arcs off).

Release 1.2 is commit 314b2f3.
