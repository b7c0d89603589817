tests/fourstate/fourstate_tb.sv
