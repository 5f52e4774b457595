Runs
====

One row a run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
22 ps setup uncertainty unless a row says otherwise. WNS and TNS are for ``clk`` in ps; hold is the worst hold slack in
ps at the stage's corner; overflow is global-route gcell edges over capacity; area is standard-cell area in um2.

=========  ==================  ========  =======  ======  ========  =====  ========  ===============================
Run        Stage reached       WNS       TNS      Hold    Overflow  DRC    Area      Record
=========  ==================  ========  =======  ======  ========  =====  ========  ===============================
synth-1    synthesis           +94       0        n/a     n/a       n/a    10,936    ``synth-1.rst``
place-1    placement, groute   +73.9     0        +11.2   20        n/a    13,546    ``place-1.rst``
=========  ==================  ========  =======  ======  ========  =====  ========  ===============================
