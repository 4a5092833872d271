# ============================================================================
# earlier.mk : releases 1.0 and 1.1 from their own commit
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
