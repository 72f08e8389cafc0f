.PHONY: all test

all test:
	./run.sh
