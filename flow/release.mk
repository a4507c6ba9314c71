# Earlier releases

# Release commits
RELEASE_COMMIT_1.1 = 7937472a8dc27896321a76406d4a053f082d1cb2
RELEASE_COMMIT_1.2 = 4ca3aea53cc963b762d896d4ef4874e01c365bdb

FLOW_THREADS ?= 4
RELEASE_COMMIT = $(RELEASE_COMMIT_$(RELEASE))
RELEASE_DIR = build/release-$(RELEASE)

# The copy's build/ is a link to a folder beside the copy. The export is
# replaced on every run, but the work area stays, so a second run keeps the
# flow stages whose input content has not changed.
RELEASE_WORK = build/release-$(RELEASE)-build

.PHONY: release-build

release-build:
# check the release and its commit
	@test -n "$(RELEASE_COMMIT)" || { echo "release-build: RELEASE must be 1.1 or 1.2" >&2; exit 1; }
	@git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2>/dev/null \
		|| { echo "release-build: commit $(RELEASE_COMMIT) of release $(RELEASE) is not in this clone" >&2; exit 1; }

# export the release commit
	@echo "release-build: exporting release $(RELEASE) ($(RELEASE_COMMIT)) to $(RELEASE_DIR)"
	rm -rf $(RELEASE_DIR) $(RELEASE_DIR).tar
	mkdir -p $(RELEASE_DIR) $(RELEASE_WORK)
	git archive --format=tar --output=$(RELEASE_DIR).tar $(RELEASE_COMMIT)
	tar -x -f $(RELEASE_DIR).tar -C $(RELEASE_DIR)
	rm $(RELEASE_DIR).tar

# give the copy a work area of its own
	ln -s ../$(notdir $(RELEASE_WORK)) $(RELEASE_DIR)/build

# run the release's own sign-off
# Make is called by name and without this run's flags. The copy then sees
# none of this checkout's command-line variables, and make -n only prints
# the line instead of starting the copy's flow.
	@echo "release-build: make signoff FLOW_THREADS=$(FLOW_THREADS) in $(RELEASE_DIR)"
	cd $(RELEASE_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make signoff FLOW_THREADS=$(FLOW_THREADS)
	@echo "release-build: release $(RELEASE) passed its make signoff in $(RELEASE_DIR)"
