# Link unit tests

.PHONY: all placement scrambler

all:
	python3 run_tests.py

placement:
	python3 placement/run_probe.py
	sh placement/time_side.sh 0
	sh placement/time_side.sh 1

scrambler:
	python3 make_scrambler.py
