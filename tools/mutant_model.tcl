# Reads one side of the mutant proof with Yosys (yosys -c), from the environment:
# DESIGN_FILES (file list), DESIGN_MODEL (the reliability bank macro model), DESIGN_NAME, DESIGN_OUT.
set out $::env(DESIGN_OUT)
set files [split [string trim [read [open $::env(DESIGN_FILES)]]] "\n"]

# CLOCK GATE CELL
# The statetable of ICGx1_ASAP7_75t_R: the latch follows ENA | SE while CLK is low, and GCLK is CLK and
# the latch. The kit's Verilog model is built on a UDP, which Yosys does not read.
set gate_model [file join [file dirname $out] icg_model.v]
set model_file [open $gate_model w]
puts $model_file {module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule}
close $model_file

# DESIGN
# Modules read before read_slang stay instances, so the macros and gates are cells after elaboration.
yosys read_verilog -lib rtl/models/fakeregfile_32x46.v rtl/models/fakeram7_128x64.v rtl/models/fakeram7_256x32.v
yosys read_verilog $::env(DESIGN_MODEL) $gate_model
yosys read_slang --top ppu_top --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing \
    --ignore-assertions -Irtl {*}$files
yosys hierarchy -top ppu_top
yosys proc

# BANK 1 WITH ITS MODELS
# Only the macro and clock gate of reliability bank 1 are built from their models. Every other macro and
# gate stays a box, compared at its pins.
yosys copy fakeram_256x64 rel_ram_model
yosys copy ICGx1_ASAP7_75t_R rel_gate_model
yosys chtype -set rel_ram_model {ppu_top/g_rel[1].u_mem_rel.u_ram}
yosys chtype -set rel_gate_model {ppu_top/g_rel[1].u_mem_rel.u_clock_gate.u_icg}
yosys blackbox fakeram_256x64 ICGx1_ASAP7_75t_R
yosys flatten
yosys select -assert-count 0 {ppu_top/t:rel_*}
yosys select -assert-count 1 {ppu_top/t:$dlatch}
yosys opt_clean
yosys memory -nomap
yosys memory_map
yosys opt_clean

# BOXES
# Box outputs become inputs and box inputs outputs, matched by name between the two sides.
yosys expose -evert {ppu_top/t:fake*} {ppu_top/t:ICG*}
yosys hierarchy -top ppu_top
yosys rename ppu_top $::env(DESIGN_NAME)
yosys stat
yosys write_rtlil $out
