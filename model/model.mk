# lic_engine reference model targets

MODEL_JOBS := 2

.PHONY: cases model-test

# Regenerate the bench cases
cases:
	python3 model/make_cases.py

# Round trip of the test images and every case
model-test:
	python3 model/round_trip.py --jobs $(MODEL_JOBS)
