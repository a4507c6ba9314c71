Cycles-1: settings and commit cycles of a correlation sample
============================================================

The interface gives the cycles in which a correlation sample takes DELAY,
CAL_EN and WINDOW, and the commit cycle (Interface, Calibration as seen at
the ports). They were read from one RTL simulation at commit ``899af49``
with the crossings' mend applied (the RTL of commit ``0eeb4e5``), in
Verilator, with a throwaway top that is not kept in the repository: clk_mod
7.5 ns, hclk 10 ns, elements 0 to 7 selected in every phase, WINDOW 4,
DELAY 27, CAL_EN 1, one ``mod_frame`` at cycle 10 and 6,000 cycles after
it. It printed, for each clk_mod edge counted from the edge that captured
``mod_frame`` (F), the delay line's read window, each ``o[m]`` whose tag
index is 0, the correlator's pairing of a use set with that sample, and
the commit at tree 0::

    read  cycle 332 rel F+2m+1 base: cycle-F=257 delay=27
    read  cycle 333 rel F+2m+1 base: cycle-F=258 delay=27
    u_valid at cycle-F=264
    o[128] tag0 at cycle-F=271, F+2m+1 offset=14
    pair at cycle-F=271 o[128] offset=14 cal_running=1 m_cal_en=1 window=4 accept=1
    ...
    pair at cycle-F=2191 o[1088] offset=14 cal_running=1 m_cal_en=1 window=4 accept=1
    commit at cycle-F=3387
    commit at cycle-F=5435

So sample m is read in cycles F + 2m + 1 and F + 2m + 2, WINDOW is taken at
the pairing, cycle F + 2m + 15, and CAL_EN one cycle earlier through the
correlator's registered copy. Both windows (last samples m = 1,088 and
2,112) committed exactly 1,210 cycles after F + 2m + 1, which the
estimator's fixed load time (``LOAD_TIME``) makes a constant. The model was
changed to take CAL_EN and WINDOW in those cycles, and ``make reference``
passed. Not run: a DELAY change between the two reads (the issue's own
simulation showed the split), and other clock ratios.
