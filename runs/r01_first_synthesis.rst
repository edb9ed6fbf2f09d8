First synthesis and the choice of LANES
=======================================

The whole RTL was synthesized flat for the slow corner with the flow's
settings (slang front end, no ABC adder mapping, LVT, RVT and SLVT cells),
once with each value of ``LANES``.

======  ==============  ==================  =====================
LANES   Cells           Cell area (um2)     Chip area incl. macros
======  ==============  ==================  =====================
2       77,853          9,712               28,671.8
1       68,216          8,466               27,425.3
======  ==============  ==================  =====================

The lines come from the flow's ``synth_stat.txt`` of each run::

    77853 2.87E+04 cells
    Chip area for module '\stockerau_avg': 28671.810260
    68216 2.74E+04 cells
    Chip area for module '\stockerau_avg': 27425.307740

Both are far above the plan's 40,000 synthesized cells. ``LANES = 1`` comes
nearest the planned 50,000 placed cells and became the top's default. The
planned size is corrected in the specification (Size) rather than met by
removing function. The largest units are the fully pipelined turnaround,
the rotator and the averager. The first placed run (First placement at 1.0 GHz) confirmed the
choice with 84,080 placed cells.
