# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of the whole design
# ----------------------------------------------------------------------------
yosys read_slang --top altimeter_top -f rtl/files.f rtl/prims/ecp5_blackbox.sv
yosys hierarchy -check -top altimeter_top

# Registers marked copy_per_unit are kept from merging with equal copies
yosys proc
yosys select -assert-count 76 a:copy_per_unit %ci1:+\[Q\] t:\$*dff* %i
yosys setattr -set keep 1 a:copy_per_unit %ci1:+\[Q\] t:\$*dff* %i
yosys synth_ecp5 -top altimeter_top -nowidelut -json build/synth/altimeter_top.json
yosys tee -o build/synth/stat.txt stat
