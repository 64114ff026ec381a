=====================================================
handoff_07: the hand-off views of release 1.4
=====================================================

``make handoff THREADS=4`` ran on the build of signoff_05, in its checkout
at commit bb90cfc, after the record run's own checks. It wrote the views of
both levels to ``build/handoff/`` (GDS, netlists, constraints by mode, LEF,
Liberty at each corner in a session of its own, SPEF, the scan chain order
and the spare cell map) and then ran the pin check of the views, which
passed at both levels:

::

  PASS check_handoff stq_bank: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=746 def_pins=746 lef_pins=746 supplies=VDD,VSS corners=slow,typical,fast
  PASS check_handoff stq_top: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast

The figures of the Integration Notes that come from a hand-off (clock
latencies, port timing, spares) were not read again from these views; they
are those of handoff_06.
