Run 14: a bench run for the sweep-boundary stall
================================================

Survivor 109 of runs 12 and 13 holds ``tag_valid[10]`` at 1 in the sequencer's
``phase_load``. While the sequencer waits for a credit at a sweep's first beat
it presents that beat's tags as not valid, and under the mutant they load the
next sweep's rotation as well. The ``stalls`` runs hold ``est_ready`` low at
random and never made the block wait at exactly that beat.

The bench's twelfth run, ``+test=stalls +seed=2``, became
``+test=sweep_stalls +seed=2``, since sign-off allows twelve runs. It keeps the
random tone and ``est_ready`` sources of the run it replaces and adds a hold of
200 cycles ahead of every sweep boundary, starting when the receiver has taken
1,584 k - D beats of the slot, with D in turn 30 to 36, 0 and 1. It counts its
holds and fails unless there are 27 a slot, which a copy that lost the count
showed once. The block then waits for a credit at a sweep's first beat at
sweeps 3, 12 and 21 of each slot.

==============================================  ============  ============
run                                             RTL           mutant 109
==============================================  ============  ============
``sweep_stalls``, seeds 1, 2 and 3              BENCH PASS    BENCH FAIL
``stalls``, seed 2 (the run it replaces)        BENCH PASS    BENCH PASS
==============================================  ============  ============

The mutant's first error is the first beat of sweep 3, right after the first
hold with D = 32::

    ERROR cycle 25102 (23621000 ps): slot 0 estimate 4752 (symbol 1 chain 1 subcarrier 0,
    estimates.hex line 4753): got last 0 layer1 10b002 layer0 034ff4, expected last 0
    layer1 10afee layer0 033ff1

Sign-off's bench, coverage and mutants groups then ran on the RTL
(``--only bench,coverage,mutants``): all twelve runs pass in 12.1 s of
simulation, coverage stays at 99.5% of lines and 99.2% of branches, and the
mutants are caught 27 of 30 over all modules (90%) and 18 of 20 in control
logic (90%, from 85%). Five survivors remain, 6, 18, 29, 95 and 110, which the
specification's Verification section shows to have no effect at the ports.
