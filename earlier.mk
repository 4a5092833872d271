# ============================================================================
# earlier.mk : releases 1.0, 1.1 and 1.2 from their own commits
# ============================================================================

# The commit below is the last that holds the sources, constraints, flow
# and sign-off configuration of releases 1.0 and 1.1. It is unpacked whole
# into a folder of its own and built there by its own Makefile, so that no
# file of release 1.2 reaches either release.
EARLIER_COMMIT := 352299da3ed774a75d587f340e40cea8c69744f7
EARLIER        := build/earlier
EARLIER_MAKE    = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(EARLIER)

# GDS as released
EARLIER_GDS_1.0 := 17228b3e9bc4957d4f9a3c23fc7d5b307f1742d55622fec232c54b0121fa9fe7
EARLIER_GDS_1.1 := fcb362966c5745c845b12eb51007ac01b6c464c0d26af3164d2bab497af76c7a

$(EARLIER)/Makefile:
	git cat-file -e $(EARLIER_COMMIT)^{commit} 2>/dev/null \
	  || { echo "FAIL earlier: commit $(EARLIER_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(EARLIER)
	mkdir -p $(EARLIER)/build
	git archive $(EARLIER_COMMIT) | tar -x -C $(EARLIER)

earlier-source: $(EARLIER)/Makefile

# ---------------------------------------------------------------- checks in CI
# The bench checks that CI ran on both releases before release 1.2.
earlier-ci: $(EARLIER)/Makefile
	$(EARLIER_MAKE) -k bench group-table-bench eco-ci-bench eco-bench eco-bench-on-1.0

# ---------------------------------------------------------------- sign-off
# Both releases are rebuilt and signed off by their own make signoff, and
# each GDS must be the released one, byte for byte.
earlier-signoff: $(EARLIER)/Makefile
	status=0; \
	$(EARLIER_MAKE) signoff || status=1; \
	$(MAKE) earlier-gds || status=1; \
	exit $$status

earlier-gds:
	status=0; \
	for entry in 1.0:esino_iommu:$(EARLIER_GDS_1.0) 1.1:esino_iommu_eco:$(EARLIER_GDS_1.1); do \
	  release=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; expected=$${rest#*:}; \
	  gds=$(EARLIER)/build/$$folder/final.gds; \
	  if [ ! -f $$gds ]; then echo "FAIL earlier-gds: release $$release has no GDS ($$gds)"; status=1; continue; fi; \
	  found=$$(sha256sum $$gds | cut -d' ' -f1); \
	  if [ "$$found" = "$$expected" ]; then echo "PASS earlier-gds: release $$release GDS $$found"; \
	  else echo "FAIL earlier-gds: release $$release GDS $$found, released $$expected"; status=1; fi; \
	done; exit $$status

# ---------------------------------------------------------------- release runs
release-1.0: $(EARLIER)/Makefile
	$(EARLIER_MAKE) release

release-1.1: $(EARLIER)/Makefile
	$(EARLIER_MAKE) eco-release

.PHONY: earlier-source earlier-ci earlier-signoff earlier-gds release-1.0 release-1.1

# ---------------------------------------------------------------- release 1.2
# Release 1.2 is its release commit, unpacked whole into a folder of its
# own and built there by its own Makefile, as the two before it. Its
# Makefile would unpack releases 1.0 and 1.1 from git, which the unpacked
# folder does not hold, so only the targets of release 1.2 itself are run
# there; releases 1.0 and 1.1 come from the targets above.
R12_COMMIT := 0df98929cc2f9d7243ae585e2badbb0c459837f3
R12        := build/r12
R12_MAKE    = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(R12)
R12_GDS    := ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415

$(R12)/Makefile:
	git cat-file -e $(R12_COMMIT)^{commit} 2>/dev/null \
	  || { echo "FAIL r12: commit $(R12_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(R12)
	mkdir -p $(R12)/build
	git archive $(R12_COMMIT) | tar -x -C $(R12)

r12-source: $(R12)/Makefile

# The bench checks that CI ran on release 1.2, but for its test of the
# release 1.1 RTL, which needs the unpacked earlier releases and runs on
# the main line (tb/bench.mk).
r12-ci: $(R12)/Makefile
	$(R12_MAKE) -k bench group-table-bench core-regs-bench

# Its own make signoff-1.2 (the whole flow, sign-off and the project's own
# checks), its floorplan check, and its GDS against the released checksum.
r12-signoff: $(R12)/Makefile
	status=0; \
	$(R12_MAKE) -k signoff-1.2 check-floorplan check-floorplan-bad || status=1; \
	$(MAKE) r12-gds || status=1; \
	exit $$status

r12-gds:
	gds=$(R12)/build/esino_iommu_r12/final.gds; \
	if [ ! -f $$gds ]; then echo "FAIL r12-gds: release 1.2 has no GDS ($$gds)"; exit 1; fi; \
	found=$$(sha256sum $$gds | cut -d' ' -f1); \
	if [ "$$found" = "$(R12_GDS)" ]; then echo "PASS r12-gds: release 1.2 GDS $$found"; \
	else echo "FAIL r12-gds: release 1.2 GDS $$found, released $(R12_GDS)"; exit 1; fi

release-1.2: $(R12)/Makefile
	$(R12_MAKE) release

.PHONY: r12-source r12-ci r12-signoff r12-gds release-1.2
