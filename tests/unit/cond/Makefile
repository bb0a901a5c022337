# Frame control and conditioning unit tests

.PHONY: all timing

all:
	@sh run_tests.sh

timing:
	@sh run_timing.sh
