# Lockstep of release 2.2 against release 2.1.1

LOCKSTEP_BUILD = $(LP_BUILD)/lockstep

.PHONY: lockstep lockstep-bad

# Every bench run with release 2.1.1 bound beside release 2.2
lockstep: $(LP_DESIGN) $(GRADE_MEND_DESIGN)
	LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) LOCKSTEP_REFERENCE=$(GRADE_MEND_DESIGN) tests/lockstep/run.sh

# The bad copies of release 2.2 must each fail a run
lockstep-bad: $(LP_DESIGN) $(GRADE_MEND_DESIGN)
	LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) LOCKSTEP_REFERENCE=$(GRADE_MEND_DESIGN) tests/lockstep/run.sh bad
