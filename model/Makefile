# Tangram-XBAR performance model

PYTHON ?= python3

.PHONY: all
all:
	$(PYTHON) -B run_model.py
