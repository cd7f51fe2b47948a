Bench and mutation runs of the sign-off command
===============================================

``signoff run signoff/NAME.toml --only lock,design,bench`` passes at both
levels. The partition is tested where it stands, through the top bench, in
all four copies. The workload run gives::

    PASS  bench        17 of 17 items passed, 52 s
    figures: bench_load_cycles=3135 bench_iteration_cycles=2255 bench_tile_cycles=12168

The first design check failed on a system function in the write port's
check::

    fail rtl/system_tasks: 1 system tasks outside assertions: rtl/fit/rcf_write_port.sv:144 $isunknown

The check now uses case equality inside the assertion, which also keeps it
quiet on unknown state before the first reset in a four-state simulation.

The mutation test (``--only mutants``) passes at the partition and fails at
the top:

=======  ===================  ======================  ========
level    all modules          control logic           verdict
=======  ===================  ======================  ========
rcf_fit  28 of 30 (93%)       17 of 20 (85%)          PASS
rcf_top  22 of 30 (73%)       14 of 20 (70%)          FAIL
=======  ===================  ======================  ========

The top's survivors include the TAP's Pause-DR and Exit2-DR transitions,
which no run used, the multiply-add's infinity detection, which no case
reached, the BIST engine's mismatch flag and an AHB access in the core's
reset. One survivor inverts a lane clock gate's test enable, which keeps the
lane clock running in func mode and changes no port value. The open item is
listed in ``signoff/pending``. The top run took 938 s and the partition run
217 s with 6 cores.

The same bench passes in the four-state simulator in every run.

Better tests
------------

The bench then gained shifts that stop in Pause-IR and Pause-DR, three cases
that reach the solver's seed interpolation, the top binade of FP32 and an
infinite damping, a core reset in a tile's last solve, AHB writes that meet a
core reset at offsets from -8 to +10.4 ns, and a lower bound on
``ITER_CYCLES``. Two mutation runs on that bench gave the same figures:

=======  ===================  ======================  ========
level    all modules          control logic           verdict
=======  ===================  ======================  ========
rcf_top  25 of 30 (83%)       15 of 20 (75%)          FAIL
=======  ===================  ======================  ========

The five survivors change no port value under stimulus that the
specification allows: partition 1's ``acc_valid``, which the top does not
use because the four partitions run in lockstep; partition 0's BIST engine
ending early on good memories, which the other engines' end hides; a sweep
that starts four cycles earlier, still after the coefficients have arrived,
which moves only the cycle counters; the AHB request toggle cleared one
cycle later, well inside the 16 ns minimum core reset; and the lane clock
gate held open. The item stays open in ``signoff/pending``. The bench's runs
take 12.8 s together.

``make check`` in a clean clone of commit d85b5ba, with an empty ``HOME``,
ended ``12 passed, 0 failed`` in about 36 minutes, of which the top's
mutation test took 1,003 s and the flow to GDS at both levels 277 s. The
routed figures of that clean build equal those of run 7.
