# LAYOUT CHECKS
# The project's own checks that read a layout database run in the layout tool.
# $(call layout_check,SCRIPT,LOG,NAME,SETTINGS): runs SCRIPT with the environment SETTINGS, and passes on a
# zero exit code with "NAME: PASS" on the last line.

define layout_check
	mkdir -p $(dir $(2))
	$(4) laypnr -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
	    grep -h -m 20 'FAIL' $(2); tail -n 1 $(2); \
	    test $$status -eq 0 && tail -n 1 $(2) | grep -q '^$(3): PASS'
endef

# $(call layout_case,SCRIPT,LOG,SETTINGS): runs SCRIPT as layout_check does, but leaves the verdict to
# the caller, for a check that is run on bad inputs: the exit code goes to LOG.status.

define layout_case
	mkdir -p $(dir $(2))
	$(3) laypnr -no_splash -exit $(1) > $(2) 2>&1; echo $$? > $(2).status
endef
