==============================
Top rebuilt on the retimed RTL
==============================

The top's first pass stopped at global route with setup at -0.902 ns (TNS
-59.0 ns). Its worst paths were the solve's step-counter decodes feeding
72-bit operand muxes, where repair had strung 36 buffers in series on one
path, and ``pix_tready`` through 13 logic levels into the output buffer. The
solve now registers every control from the next step and holds the
multiplicand in a register, and the output buffer's ready drives only
precomputed selects (commit "Solve controls decoded a step ahead").

The top was then rebuilt from synthesis with ``make grt-top THREADS=6``,
against the views of the first routed tile, whose pins and outline are
unchanged. The lines below are from the rebuild's logs::

    FIGURES 5_1_grt cells 58642 area_um2 1192790 flops 10349 scan_flops 10349 clock_gates 125 macros 14
    TRUNK slow tile pins 1.832 1.835 1.803 1.826 1.834 1.800 ns
    CLOCK clk slow registers 10266 latency min 2.493 mean 2.883 max 3.202 skew 0.709 ns
    worst slack max 0.051

The figures before and after are given in the table below. Setup is at the
slow corner, hold at the fast corner, after the repair of each stage.

========================  ==============  ==============
Figure                    First pass      Rebuild
========================  ==============  ==============
Setup WNS, placement      -0.466 ns       +0.114 ns
Setup WNS, clock tree     -0.795 ns       +0.258 ns
Setup WNS, global route   -0.902 ns       +0.051 ns
Setup TNS, global route   -59.0 ns        0
Hold WNS, global route    +0.047 ns       +0.038 ns
Overflow                  0               0
Register skew, slow       0.76 ns         0.71 ns
Cells at global route     58,280          58,642
========================  ==============  ==============

The register skew counts the strip's own registers. Skew over the whole block
with the tiles' flops is still about 0.9 ns against 0.8 ns, and the trunk's
tile pins differ by 35 ps at the slow corner. Detailed routing then ran from this database with ``make route-top
THREADS=6``, in 31 minutes. The router reached zero violations, and its
antenna repair left one net::

    [INFO DRT-0199]   Number of violations = 0.
    ROUTE antenna violations 24
    ROUTE antenna violations 1

The final stage (``make gds-top``) then stopped in its clock fanout split,
before any repair, so the top has no final database, GDS or sign-off run::

    worst slack min -0.099
    Error: final.tcl, 33 invalid command name "NULL"

The split was written and run only on the tile; at the top it meets a
clock net that the trunk script built, and the error comes from a database
call on a net or rule that does not exist there. It is the next fix, ahead
of the top's sign-off run.
