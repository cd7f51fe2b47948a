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
