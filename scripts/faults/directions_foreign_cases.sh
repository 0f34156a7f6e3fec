#!/bin/sh
# The bench at DIRECTIONS = 5 given the cases written for 4, on which
# bench-directions must fail. Run from the top of the checkout.
exec make --no-print-directory bench-directions DIRECTIONS_COUNTS=5 DIRECTIONS_CASE_DIR=tests/cases_d4 "$@"
