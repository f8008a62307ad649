# Earlier releases are rebuilt from their commits, each in a detached worktree of this repository under
# the build folder, with that commit's own make and none of this checkout's settings in its environment.
# Nothing lies beside such a worktree, so their sign-off compares no lock.
RELEASES_DIR = $(BUILD)/releases
RELEASE_COMMIT_1.0 = 71bcc79
RELEASE_COMMIT_1.1 = 23de6d1
RELEASE_COMMIT_2.0 = 56e8b2c
RELEASE_COMMIT_2.1 = 6f8557f

# $(1) release, $(2) targets
release_make = cd $(RELEASES_DIR)/$(1) && env -i PATH="$$PATH" HOME="$$HOME" $(if $(PYTHON_EXE),PYTHON_EXE="$(PYTHON_EXE)") \
  make THREADS=$(THREADS) $(2) 2>&1 | tee $(abspath $(LOG_DIR))/release_$(1)_$(notdir $(firstword $(2))).log

$(RELEASES_DIR)/%/Makefile:
	@mkdir -p $(RELEASES_DIR) $(LOG_DIR)
	git worktree prune
	git worktree add --force --detach $(@D) $(RELEASE_COMMIT_$*)

# the final DEF of release 2.1, whose ports and pin order release 3.0 keeps, is where the frozen check starts;
# make builds it at the 2.1 commit, which makes the release 2.0 layout and the ECO on it
FROZEN_START = $(RELEASES_DIR)/2.1/build/eco/final/$(DESIGN).def

$(FROZEN_START): | $(RELEASES_DIR)/2.1/Makefile
	$(call release_make,2.1,build/eco/final/$(DESIGN).def)

.PHONY: frozen-start signoff-release-1.0 signoff-release-1.1 signoff-release-2.0 signoff-release-2.1
frozen-start: $(FROZEN_START)

# release 1.0 signs off with make signoff at its commit, release 1.1 with make signoff-eco
signoff-release-1.0: | $(RELEASES_DIR)/1.0/Makefile
	$(call release_make,1.0,signoff)

signoff-release-1.1: | $(RELEASES_DIR)/1.1/Makefile
	$(call release_make,1.1,signoff-eco)

# make signoff at the release 2.0 commit signs off 2.0; at the release 2.1 commit it signs off 2.0 and then
# the ECO that makes 2.1 from it
signoff-release-2.0: | $(RELEASES_DIR)/2.0/Makefile
	$(call release_make,2.0,signoff)

signoff-release-2.1: | $(RELEASES_DIR)/2.1/Makefile
	$(call release_make,2.1,signoff)
