read_rtlil gold.il
read_rtlil gate.il

# TEST CONTROLS
# scan_en is held low, as in the equivalence of the layout. scan_mode and scan_mbist_en stay free.
delete -port gold/scan_en gate/scan_en
cd gold
connect -set scan_en 1'b0
cd ..
cd gate
connect -set scan_en 1'b0
cd ..

# CLOCKS
# Every clock, the gated one of bank 1 included, becomes logic on one global step, so that any order of
# edges and input changes is covered. Undriven nets become inputs shared by both sides. An x constant of
# the RTL reads 0 on both sides.
setundef -undriven -expose
clk2fflogic
opt_clean
setundef -zero

# PROOF
# Signals pair by name, but for the nets that carry the change itself. Every pair has to be proved, ports
# and box pins among them.
equiv_make -blacklist unpaired.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
