--top engine_miter
reference/mqb_pkg.sv
reference/ICGx2_ASAP7_75t_L.sv
reference/mqb_clock_gate.sv
reference/mqb_engine_loop.sv
reference/mqb_engine_post.sv
reference/mqb_engine.sv
mutant/mqb_clock_gate.sv
mutant/mqb_engine_loop.sv
mutant/mqb_engine_post.sv
mutant/mqb_engine.sv
engine_miter.sv
