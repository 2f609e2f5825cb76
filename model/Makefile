PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: check vectors mutants

check:
	$(PYTHON) check_decoder.py
	$(PYTHON) check_queues.py
	$(PYTHON) make_vectors.py --compare

vectors:
	$(PYTHON) make_vectors.py

# Each faulty decision rule must make the decoder check fail.
mutants:
	for rule in degree root-count forney; do \
	  if $(PYTHON) check_decoder.py --mutate $$rule; then exit 1; fi; \
	done
