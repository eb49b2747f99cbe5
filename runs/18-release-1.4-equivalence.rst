Release 1.4 equivalence
=======================

The changed netlist of release 1.4 had not been proved equal to the patched RTL by the project's own equivalence run: record 17 ended its three tries without an answer (exit 2), each with no relation found for the new register, which carries the spare's name ``spare_c15_flop0`` and not the RTL's ``u_registers.output_stall_q``. This run gave the check that pair and proved the netlist. It was made on main at commit 312bc8d with the files of this record (``scripts/releases.mk``, ``tools/metal_equiv.mk``, ``tools/register_pairs.py``), in the build of release 1.4 from its own commit 7d42071.

Release builds
--------------

``make release-1.3`` and ``make release-1.4`` unpack each release's commit with ``git archive`` into ``build/release-1.3/src`` and ``build/release-1.4/src`` and build it there on 4 threads. They ran one after the other:

=======  =======  ============================================  ===========  ====================================
Release  Commit   Target in the release's checkout              Time         Final DEF MD5
=======  =======  ============================================  ===========  ====================================
1.3      50dd635  ``make final``                                4 min 43 s   ``1abff8e9e7e05676b6a826c8d6a3003b``
1.4      7d42071  ``make eco-base-check eco-final`` (1.3's      4 min 41 s   ``853af2485f66a7a8ef68b074f61a94b9``
                  layout rebuilt, then the change on it)
=======  =======  ============================================  ===========  ====================================

The 1.3 DEF equals that of record 16 and the DEF rebuilt inside the 1.4 checkout passed its ``eco-base-check``. Record 17 keeps only the first eight digits of the changed DEF's MD5, so ``release-1.4`` checks those. Each target stops on a mismatch before it copies anything. With a wrong value given on the command line::

    $ make release-1.3 RELEASE_1_3_MD5=0123456789abcdef0123456789abcdef
    build/release-1.3/src/build/flow/final/torun_pbe.def: FAILED
    md5sum: WARNING: 1 computed checksum did NOT match
    make: *** [scripts/releases.mk:22: release-1.3] Error 1

    $ make release-1.4 RELEASE_1_4_MD5_PREFIX=853af249
    853af2485f66a7a8ef68b074f61a94b9  build/release-1.4/src/build/eco/final/torun_pbe.def
    release-1.4: the changed DEF's MD5 does not begin with '853af249'

Equivalence with the pair given
-------------------------------

The equivalence check of release 1.4 takes the synthesis stages of the patched RTL as hints, and their register list gives the synthesized flop ``u_registers/output_stall_q$_SDFFE_PP0P_`` for the flag, which the changed netlist does not have. ``make release-1.4-equiv`` runs, in ``build/release-1.4/src``::

    make -f Makefile -f tools/metal_equiv.mk metal-equiv NUM_CORES=4 \
        METAL_EQUIV_PAIRS=spare_c15_flop0=u_registers.output_stall_q

It copies the stages, names ``spare_c15_flop0`` in the flag's line of that list (pin QN, as the synthesized flop) and runs the release's own job on them, unchanged otherwise: free registers, both clocks, ``scan_en`` held at 0, 4 threads and a budget of 1,800 s. The netlist was proved equal to the patched RTL (exit 0) in 15 s::

    register pairs: spare_c15_flop0 holds u_registers.output_stall_q (QN, inverted)

All 2,495 compare points were compared and no difference was found. The same job with the stages as synthesized and a budget of 120 s ended without an answer (exit 2), as record 17's first try had, and its report left open one point alone, bit 3 of ``u_registers.rdata_hold_q``, which the flag feeds on a STATUS read. The equivalence tool's own lines of both runs are in ``tools/README.rst``.

===============================================  ==========  ======================
Job                                              Time        Outcome
===============================================  ==========  ======================
patched RTL's stages (record 17, first try)      1,800 s     no answer (exit 2)
the same, budget 120 s                           111 s       no answer (exit 2)
the same with the pair in the register list      15 s        proved equal (exit 0)
===============================================  ==========  ======================

Failing cases
-------------

``make metal-equiv-pairs`` without the pair stopped on release 1.4's table, which has no pair row: ``register pairs: spare_c15_flop0 is a register of the change and is paired with no register of the RTL``. ``make metal-equiv-fails`` with the pair, on a copy with ``_5023_`` changed from XNOR2 to XOR2, failed with a difference (exit 1), as it must. A copy with the D pin of ``spare_c15_flop0`` moved from ``eco_stall_next`` to ``eco_stall_keep_n`` was not proved with the pair either, and ended without an answer (exit 2) after 608 s, so the pair did not pass the fault, though the check gave no counterexample for it.

What was not run
----------------

No sign-off run was made. ``make eco-equiv`` and ``make signoff`` still run the job without the pair, since the change's make file and connection table were not changed. The pair was given on the command line. The table's ``# pair`` row was tried only on a copy of the table, where it wrote the same register list. The job without the pair was not run again for its whole budget. The synthesis of the patched RTL, which the job needs, ran on the 8 threads that its script sets (14 s).
