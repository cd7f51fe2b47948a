Reference model
===============

The reference model computes the results record of one tile exactly as the
design must produce it. It takes the tile's 3,136-beat ingest stream, writes
every beat into the memories of the four partitions, reads each stripe back
from the banks, forms the lane quantities and the 14 sums of every partition
in the lanes' fixed point, adds the partitions and runs the four iterations
with the FP32 solver. The testbench compares the design's record with the
model's bit for bit, so the model follows :doc:`specification` and
:doc:`interface` to the last rounding step.

The lane arithmetic runs on numpy ``int64`` arrays and is exact, because no
lane value or partition sum comes near 2^63. The model stops with an error
when a partition sum leaves the signed 48-bit range. The record it writes has
sequence number 0, iteration count 4 and the table-invalid and restart flags
clear.

Running the model
-----------------

You need Python 3 with numpy, and pytest for the self-test. Run every command
from the top of the repository.

============================================  ==================================================
command                                       result
============================================  ==================================================
``python3 model/rcf_model.py CASE_DIR``       runs one case folder and prints the record, its
                                              fields and whether it matches ``expect.memh``
                                              (exit status 1 when it does not), with ``-v``
                                              also the parameters after every iteration
``python3 tests/cases/make_cases.py``         regenerates every case folder
``python3 -m pytest model/``                  runs the self-test
``python3 model/bias_report.py --rst``        runs the bias study and prints its table
============================================  ==================================================

The generator uses a fixed seed per case, so it rewrites identical files. It
runs every case once on the full kernel table, keeps the table rows that the
fit read, writes the folder and then runs the written files through the model
again to check that they reproduce the record.

The model is split into these modules under ``model/``:

===================  ==========================================================
module               contents
===================  ==========================================================
``stream.py``        stream order, routing of beats to the partitions, the nine
                     banks and the captured macro of a partition
``lanes.py``         class sums with column edge repeat, ``A``, ``B``, ``D``,
                     ``P``, ``r`` and the 14 sums
``kernel_table.py``  kernel family, quantization and table rows
``solver.py``,       parameter conversion, reduce and the FP32 Cholesky solve
``fp32.py``
``rcf_model.py``     iteration loop, record and command line
``formats.py``       FP32 patterns, ``$readmemh`` files and record fields
``tiles.py``         synthetic tiles for the test cases
``bias_report.py``   bias study of the blur-width column
===================  ==========================================================

Kernel table
------------

Step ``n`` of the table holds a 5 x 5 Gaussian with a standard deviation of
``0.35 + 1.65 n / 255`` pixels, normalized over its 25 taps. The blur width
therefore runs from 0.35 to 2.0 pixels in steps of 0.00647 pixels. The six
class coefficients are rounded to 20 fraction bits. The rounding residue
goes into ``c00``, so the 25 taps of ``K`` sum to exactly 2^20. A flat
reference then gives ``A = 256 R`` in every lane.

``K'`` is the central difference ``(K(n+1) - K(n-1)) / 2`` of the unquantized
family, quantized the same way with its residue in ``c00``, so its taps sum to
exactly zero and a flat reference gives ``D = 0``. At steps 0 and 255 the
family is evaluated at -1 and 256. These rows show the range of the values:

====  =======  ======  =====  =====  =====  =====  =====  ======  =====  ====  ===  ===  ===
step  sigma    K c00   c01    c11    c02    c12    c22    K' c00  c01    c11   c02  c12  c22
====  =======  ======  =====  =====  =====  =====  =====  ======  =====  ====  ===  ===  ===
0     0.35     981204  16563  280    0      0      0      -9668   2335   82    0    0    0
10    0.4147   852176  46549  2543   8      0      0      -15228  3388   416   3    0    0
128   1.1782   127424  88884  62002  30169  21045  7143   -1152   -455   -72   204  225  161
255   2.0      66264   58475  51604  40189  35467  24376  -180    -110   -55   22   48   92
====  =======  ======  =====  =====  =====  =====  =====  ======  =====  ====  ===  ===  ===

With this table ``A``, ``B`` and ``D`` cannot saturate. Only ``P`` and ``r``
can, and case ``config_b`` drives both into saturation in its first sweep.

Test case files
---------------

Each case is a folder ``tests/cases/<name>/`` that the generator writes. Every
file is ``$readmemh`` text with one value per line and no comments.

=====================  ===========  ===================================================
file                   lines        contents
=====================  ===========  ===================================================
``stream.memh``        3,136        the beats in stream order, 32 hex digits each,
                                    beat 0 to be sent with ``ingest_first`` high
``config.memh``        9            ``PARAM_B``, ``PARAM_S``, ``PARAM_G``, ``PARAM_O``,
                                    ``LAMBDA``, ``EPS_B``, ``EPS_S``, ``EPS_G``,
                                    ``EPS_O`` as FP32 patterns, to program before
                                    the tile
``table.memh``         13 per row,  per row the step ``n``, then ``COEF0`` to
                       then 1       ``COEF11`` (21-bit coefficient sign-extended to 32
                                    bits), and a final line ``FFFFFFFF``
``expect.memh``        2            record beat 0 and beat 1, sequence number 0
``iterations.memh``    4            ``{b, s, g, o}`` after every update, ``b`` in
                                    bits 127:96
``README``             1            the command that generated the folder
=====================  ===========  ===================================================

Write each table row over AHB (``COEF0`` to ``COEF11``, then ``TABLE_WRITE``)
and then set ``TABLE_CTRL`` bit 0. Before comparing, put your own tile count
into bits 47:32 of beat 1. Note that ``iterations.memh`` packs the parameters
in the opposite order to record beat 0. ``table.memh`` holds only the rows
that the fit reads, and for ``config_a`` and ``config_b`` the rows of both.
Every case but ``unsharp`` takes its rows from the same table, and
``unsharp`` replaces only step 200, which no other case reads, so rows left
in the macros by an earlier case never change a later result.

Test cases
----------

Unless the table says otherwise, a case starts from ``b`` = 0, ``g`` = 1,
``o`` = 0 with ``LAMBDA`` = 2^-7 and all four floors 2^-10. The true values
are those used to synthesize the captured image.

=================  ===========================  ==========================  ===========================
case               tile                         start values                what it shows
=================  ===========================  ==========================  ===========================
``virus``          random reference, ``C`` =    ``s`` = 128                 every lane busy at full
                   255 - ``R``                                              activity
``random1``        layout, b -0.0382,           ``s`` = 59                  ordinary fit
                   s 63.80, g 0.985, o 11.09
``random2``        layout, b 0.194, s 226.55,   ``s`` = 222                 ordinary fit
                   g 1.095, o -8.37
``random3``        layout, b -0.103, s 209.45,  ``s`` = 214                 ordinary fit
                   g 1.091, o 11.96
``blank_edge``     ``E`` = 0, s 90.3, g 1.1,    ``b`` = 0.125, ``s`` = 88   ``b`` unchanged, pivot flag
                   o 5                                                      ``b``
``flat_ref``       ``R`` = 100, ``E`` = 0,      ``b`` = 0.0625, ``s`` = 40  ``s`` unchanged, pivot flag
                   g 0.9, o 8                                               ``s``, ``g`` and ``o``
                                                                            dependent
``width_between``  s 10.4, b 0.1, g 1.1, o 3    ``s`` = 10                  ``s`` settles near 10.4
``width_beyond``   s 330, b 0.05, g 1, o 0      ``s`` = 254                 ``s`` ends at 255.0, clamp
                                                                            flag
``gain_beyond``    ``R`` 1 to 7, g 32.4998      ``s`` = 100, ``g`` = 32     ``g`` ends near L + 0.5,
                   (L + 0.5), s 100, o 2                                    saturation flag
``nan_start``      b 0.15, s 60, g 0.95, o -4   ``b`` = NaN, ``s`` = 62     ``b`` starts from 0,
                                                                            saturation flag
``config_a``       layout, b -0.12, s 150,      ``s`` = 146                 shares the stream with
                   g 1.05, o 6                                              ``config_b``
``config_b``       as ``config_a``              ``b`` = 3, ``s`` = 157,     ``P`` and ``r`` saturate in
                                                ``g`` = 1.5, ``o`` = -16,   the first sweep
                                                ``LAMBDA`` = 0.125,
                                                floors 2^-6
``unsharp``        layout through step 200's    ``b`` = 0.05, ``s`` = 200,  negative ``K`` taps, ``s``
                   row below, b 0.1, s 200,     ``o`` = 2, ``s`` floor NaN  unchanged, pivot flag
                   g 1.2, o 6                                               ``s``
=================  ===========================  ==========================  ===========================

``L`` is the largest lane gain, 131071 / 4096. The model gives these records:

==================  =========  ========  ========  ========  ===========  ==================
case                b          s         g         o         residual     flags
==================  =========  ========  ========  ========  ===========  ==================
``virus``           -0.654727  0         -1.02452  257.219   2.91056e7    pivot s, clamp
``random1``         -0.038366  63.6863   0.985107  11.0756   23279.3
``random2``         0.194152   226.492   1.09486   -8.37671  40217.9
``random3``         -0.101942  209.737   1.09046   11.9491   65476.6
``blank_edge``      0.125      90.2193   1.10006   4.99061   17947.8      pivot b
``flat_ref``        0.0625     40        0.989985  -0.99664  17735.9      pivot b, pivot s
``width_between``   0.099866   10.4289   1.10015   2.98890   11787.4
``width_beyond``    0.046268   255       0.995449  0.57685   39405.3      pivot s, clamp
``gain_beyond``     8.49e-6    99.9788   32.4840   2.04057   74600.1      sat
``nan_start``       0.150054   59.9783   0.949783  -3.98812  18065.6      sat
``config_a``        -0.120544  149.968   1.05006   6.00944   17940.3
``config_b``        -0.107771  149.174   1.03723   6.73437   133349
``seed_round``      8.36e-6    99.9787   32.4840   2.04066   74600.1      sat
``huge_damping``    0          100       1         1.36e-32  2.92597e8    pivot s
``inf_damping``     0          100       1         0         2.92597e8
``unsharp``         0.101198   200       1.19579   6.26502   57484.3      pivot s
==================  =========  ========  ========  ========  ===========  ==================

Three more cases hold the solver's arithmetic to the model where the bench
would otherwise not reach it. ``seed_round`` is ``gain_beyond`` with a
``b`` floor chosen so that the reciprocal square root of the ``b`` pivot
depends on the lowest bit of its seed interpolation. ``huge_damping`` sets
``LAMBDA`` to 1.5 x 2^112, so that a damped diagonal reaches the top binade
of FP32, with a NaN ``s`` floor. ``inf_damping`` sets ``LAMBDA`` to
infinity, which must leave the start values unchanged. The generator
(``tests/cases/make_cases.py``) writes all three.

``unsharp`` holds the lanes' products with a negative kernel tap, which the
blur rows of the table never have. It replaces table step 200, which no
other case reads, with half the blur of that step taken from a unit
impulse, so every side tap of ``K`` is negative and the taps sum to 0.5. A
NaN ``s`` floor keeps all four sweeps on that row. Its tile is a layout
captured through the same row, and the fit ends near ``b`` 0.10, ``g`` 1.20
and ``o`` 6.3.

In ``width_beyond`` the width alternates. An iteration at step 255 fits
``s`` near 309, the next one clamps it to 255.0 with a zero step, and the
fourth iteration is a clamped one. In ``flat_ref`` the ``g`` and ``o``
columns are proportional, and the damping alone keeps their pivots positive.
The fit ends close to its start values on the line ``100 g + o = 98``
(98.0018). The ``virus``
tile has no blur in its captured image, so ``s`` runs to the table start.

Tile synthesis
--------------

The layout tiles draw rectangles, lines and contacts on a grid with four
samples per pixel in each direction and average the samples, so feature edges
are anti-aliased. Rows -2 to 129 are drawn, which supplies the halo rows. The
reference runs from a background level of 20 to 69 to a feature level of 170
to 234, capped at ``(245 - o) / (g (1 + |b|))`` so the captured image does
not clip. The edge map is the gradient magnitude of the reference by central
differences, scaled to a peak of 255.

The captured image is ``clip(round(g (K(s) * R + b K(s) * E) + o + noise))``
in float64, with Gaussian noise of 0.5 to 2.0 grey levels. ``K(s)`` at a
fractional width is interpolated linearly between the unquantized kernels of
the two neighbouring steps, and the family continues beyond step 255 for
``width_beyond``. The convolution repeats the edge columns as the lanes do.

Blur-width bias
---------------

The lanes leave ``g * b * (K' * E)`` out of the blur-width column, so the fit
settles where the shortened normal equations hold. ``model/bias_report.py``
measures how far that point lies from the least-squares point. It reads the
tiles of the case folders back through the bank model and runs an undamped
float64 Gauss-Newton fit twice from the case's start values, with and without
the term, until the step falls below 10^-12 of the parameters. ``K(s)`` is the
unquantized family at a real width and ``K'`` its derivative by a central
difference of 10^-3 steps. As in the design, ``s`` is held at a table end
while its step points outward.

The table was made with ``python3 model/bias_report.py --rst``. The first
five columns give the least-squares point and its residual energy. The others
give the shortened fit's point minus the least-squares point and the excess
residual energy, absolute and relative.

=======  =======  ========  =======  ========  ========  =========  =========  =========  =========  ====================
tile     b        s         g        o         energy    db         ds         dg         do         excess
=======  =======  ========  =======  ========  ========  =========  =========  =========  =========  ====================
virus    0.0001   0.0000    -1.0673  263.6012  100978.2  +0.00e+00  +0.00e+00  +0.00e+00  +0.00e+00  +0 (+0.00e+00)
random1  -0.0383  63.6880   0.9851   11.0755   23246.7   -8.49e-07  -6.15e-03  -3.65e-06  +3.79e-04  +0.0117 (+5.02e-07)
random2  0.1942   226.4880  1.0949   -8.3790   40212.3   +2.56e-06  +1.83e-02  +2.08e-06  -2.37e-04  +0.00467 (+1.16e-07)
random3  -0.1019  209.6596  1.0904   11.9499   65473.6   -2.62e-06  +7.39e-02  +1.55e-05  -9.72e-04  +0.114 (+1.74e-06)
=======  =======  ========  =======  ========  ========  =========  =========  =========  =========  ====================

On the random tiles, where ``|b|`` is at most 0.2, the shortened fit moves
``s`` by at most 0.074 steps (0.0005 pixels of blur width). It moves ``b``,
``g`` and ``o`` by less than 10^-3, and the residual energy rises by less
than 2 x 10^-6 of its value. The shift of ``s`` is smaller on every tile than
the distance between the least-squares width and the width used to synthesize
the tile (0.065 to 0.21 steps). On the
``virus`` tile both fits end with ``s`` held at step 0, where the blur-width
column takes no part, so they agree exactly. The offset scales with ``b`` and
with the edge content of the tile, because the missing term is
``g * b * (K' * E)``. Tiles with a larger bias can therefore show a larger
difference than this table.
