# Reference model: pixel vectors and unit tests

PYTHON ?= python3

.PHONY: vectors vectors-check model-test

vectors:
	$(PYTHON) model/make_vectors.py

vectors-check:
	$(PYTHON) model/make_vectors.py --check

model-test:
	$(PYTHON) -m pytest -q tests/model
