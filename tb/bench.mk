# Testbench targets, included by the top Makefile

.PHONY: bench

# All runs of design.json in Verilator
bench:
	tb/run.sh
