# Marocain-MCG build. Tool-specific rules live in tools/*.mk.

BUILD ?= build
DESIGN := mcg

RTL_FILES := \
  rtl/mcg_pkg.sv \
  rtl/mcg_clock_gate.sv \
  rtl/mcg_clamp.sv \
  rtl/mcg_sync.sv \
  rtl/mcg_sram_256x64.sv \
  rtl/mcg_sram_64x256.sv \
  $(filter-out rtl/mcg_pkg.sv rtl/mcg_clock_gate.sv rtl/mcg_clamp.sv rtl/mcg_sync.sv rtl/mcg_sram_256x64.sv rtl/mcg_sram_64x256.sv rtl/mcg_core.sv rtl/mcg.sv,$(sort $(wildcard rtl/mcg_*.sv))) \
  rtl/mcg_core.sv \
  rtl/mcg.sv

MACRO_MODELS := rtl/macros/macro_faults.sv rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv

.PHONY: all help
all: help

help:
	@echo "targets: see tools/README.rst and README.rst"

-include tools/*.mk
