# Reference model and bench vectors

.PHONY: model-test vectors

model-test:
	cd model && python3 test_model.py

vectors:
	cd model && python3 gen_vectors.py
