# Reference model checks, and the committed test cases against a fresh
# generation

.PHONY: model-check cases-check

model-check:
	python3 -m unittest discover -s tests/model

cases-check:
	rm -rf $(BUILD)/cases
	python3 tests/cases/generate.py --out $(BUILD)/cases
	diff -r -x README.rst -x generate.py -x __pycache__ tests/cases $(BUILD)/cases
