include flow/config.mk

# The patched copy of the RTL, synthesized in a folder of its own.
export VERILOG_FILES = $(sort $(wildcard build/eco1/src/rtl/*.sv))
override export WORK_HOME = build/eco1/synth
override export RESULTS_DIR = build/eco1/synth
override export LOG_DIR = build/eco1/synth/logs
override export REPORTS_DIR = build/eco1/synth/reports
override export OBJECTS_DIR = build/eco1/synth/objects
