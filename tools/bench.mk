# The second bench in the simulator, with the kit's sequential cell models for the clock gate cell. The runs
# share one build cache and each takes one thread, so four run side by side.
SIM_BENCH := $(SIM) --threads 1 --build-threads 1 --cache build/bench_second/cache --timescale 1ns/1ps \
    -f rtl/files.f -f rtl/models.f -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
export SIM_BENCH
