.PHONY: ci bench eco-bench fourstate reset-entry

# SOURCE CHECKS
bench:
	signoff run signoff/otx.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/bench

# The release 1.3 bench on the patched copy; its mutants and coverage run with the ECO's sign-off.
eco-bench: eco-source
	signoff run signoff/otx_eco.toml --only lock,design,bench -j 8 --out build/signoff/eco-bench

fourstate:
	tests/fourstate/run.sh

reset-entry:
	tests/reset_entry/run.sh

# CI
ci: bench eco-bench fourstate reset-entry ci-flow
