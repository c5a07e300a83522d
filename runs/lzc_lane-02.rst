lzc_lane-02: equivalence failed on a moving RTL
================================================

The first equivalence check of the placed lane against its RTL failed::

    Found difference for PO: u_incoming_sram.u_macro.addr_in[2] (index 0)
    diagnosis: points that differ ... (4695): u_raw_sram.u_macro.we_in, u_raw_sram.u_macro.ce_in, ...
    Verdict: NOT-EQUIVALENT (exit 1)

The synthesized netlist failed in the same way, so layout was not the cause. The RTL in the checkout
had been edited between synthesis and the check, and the reference was read from the newer files
(counters, decompressor and dispatcher hashes differed from the synthesis stamp).

The build now copies the RTL into the level's build folder when its hash changes, synthesizes that copy
and builds the reference from it, so the check always compares the netlist with the text it came from.
The next placed lane (lzc_lane-03) was proved equivalent::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ..., assuming inputs held at
    constants: scan_en=0; ... control_rule: off

The check holds scan_en low and takes the scan outputs off both sides, so the chains themselves are
not covered by it.
