# Tests on the releases' RTL, with the simulator for the system bench runs

RELEASE_TESTS := tests/fail_on_release.txt
RELEASE_TESTS_DIR := $(BUILD)/releases

# every listed test must fail on its release's RTL
tests-on-releases: $(RELEASE_TESTS) tools/tests_on_releases.sh
	TESTS_ON_RELEASES_DIR=$(RELEASE_TESTS_DIR) bash tools/tests_on_releases.sh $(RELEASE_TESTS)

# the same must fail on a list that adds a test which passes on release 1.1,
# with the list's release 1.1 entries beside it
tests-on-releases-fails: $(RELEASE_TESTS) tools/tests_on_releases.sh
	@mkdir -p $(RELEASE_TESTS_DIR)_bad
	@{ grep '^1\.1 ' $(RELEASE_TESTS); echo "1.1 483e5c4 assembly frames_apart"; } > $(RELEASE_TESTS_DIR)_bad/list.txt
	@if TESTS_ON_RELEASES_DIR=$(RELEASE_TESTS_DIR)_bad/run bash tools/tests_on_releases.sh $(RELEASE_TESTS_DIR)_bad/list.txt \
	  > $(RELEASE_TESTS_DIR)_bad/check.log 2>&1; then \
	  cat $(RELEASE_TESTS_DIR)_bad/check.log; \
	  echo "tests-on-releases-fails: the check passed a list with frames_apart, which passes on 1.1"; exit 1; fi
	@grep "^FAIL" $(RELEASE_TESTS_DIR)_bad/check.log
	@if ! grep -q "^FAIL assembly test frames_apart passes on release 1.1" $(RELEASE_TESTS_DIR)_bad/check.log \
	  || grep "^FAIL" $(RELEASE_TESTS_DIR)_bad/check.log | grep -v "frames_apart\|^FAIL tests on releases: 1 of" | grep -q .; then \
	  echo "tests-on-releases-fails: the check failed, but not on frames_apart alone"; exit 1; fi
	@echo "tests-on-releases-fails: caught"

.PHONY: tests-on-releases tests-on-releases-fails
