# ============================================================================
# earlier.mk : releases 1.0 to 2.0 from their own commits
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

# ---------------------------------------------------------------- releases 1.2 and 2.0
# Each of these is its release commit, unpacked whole into a folder of its
# own and built there by its own Makefile. Release 1.2's Makefile would
# unpack releases 1.0 and 1.1 from git, which the unpacked folder does not
# hold, so only the targets of the release itself are run there; releases
# 1.0 and 1.1 come from the targets above. The CI targets run the bench
# checks that CI ran on the release (release 1.2's test of the release 1.1
# RTL needs the earlier releases and runs on the main line, tb/bench.mk).
# The sign-off targets run the release's own make signoff-N (the whole
# flow, sign-off and the project's own checks) and its floorplan check,
# and compare its GDS with the released checksum.
#
# Arguments: tag, release, commit, level, GDS checksum.
define release_commit
$(1)_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $$(MAKE) -C build/$(1)

build/$(1)/Makefile:
	git cat-file -e $(3)^{commit} 2>/dev/null \
	  || { echo "FAIL $(1): commit $(3) is not in this clone"; exit 1; }
	rm -rf build/$(1)
	mkdir -p build/$(1)/build
	git archive $(3) | tar -x -C build/$(1)

$(1)-source: build/$(1)/Makefile

$(1)-ci: build/$(1)/Makefile
	$$($(1)_MAKE) -k bench group-table-bench core-regs-bench

$(1)-signoff: build/$(1)/Makefile
	status=0; \
	$$($(1)_MAKE) -k signoff-$(2) check-floorplan check-floorplan-bad || status=1; \
	$$(MAKE) $(1)-gds || status=1; \
	exit $$$$status

$(1)-gds:
	gds=build/$(1)/build/$(4)/final.gds; \
	if [ ! -f $$$$gds ]; then echo "FAIL $(1)-gds: release $(2) has no GDS ($$$$gds)"; exit 1; fi; \
	found=$$$$(sha256sum $$$$gds | cut -d' ' -f1); \
	if [ "$$$$found" = "$(5)" ]; then echo "PASS $(1)-gds: release $(2) GDS $$$$found"; \
	else echo "FAIL $(1)-gds: release $(2) GDS $$$$found, released $(5)"; exit 1; fi

release-$(2): build/$(1)/Makefile
	$$($(1)_MAKE) release

.PHONY: $(1)-source $(1)-ci $(1)-signoff $(1)-gds release-$(2)
endef

R12_COMMIT := 0df98929cc2f9d7243ae585e2badbb0c459837f3
R12_GDS    := ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415
R20_COMMIT := 25ee5c9eb4ef9b3e62e81b42feb0226172249ad0
R20_GDS    := b91fc84697207a17d456c2b630a3c9ae177e5c427d0225de5a55f8cecb0082da
R12        := build/r12
R20        := build/r20

$(eval $(call release_commit,r12,1.2,$(R12_COMMIT),esino_iommu_r12,$(R12_GDS)))
$(eval $(call release_commit,r20,2.0,$(R20_COMMIT),esino_iommu_c,$(R20_GDS)))
