# the chip's view of each level in two hand-off folders: LEF abstract, outline and pins,
# pin order and the Liberty models arc by arc
CHIP_VIEW := $(BUILD)/chip_view
CHIP_VIEW_BASE ?= $(BUILD)/handoff
CHIP_VIEW_ECO ?= $(BUILD)/release_1_1/handoff
CHIP_VIEW_BASE_LABEL ?= release 1.0
CHIP_VIEW_ECO_LABEL ?= release 1.1
CHIP_VIEW_MAX_SHIFT ?=
# the ports that release 1.1's change reaches, where arcs may appear and change shape
CHIP_VIEW_REACH ?= ahb_hrdata*
compare_views = python3 scripts/compare_views.py $(1) $(2) --levels $(LEVELS) --corners $(VIEW_CORNERS) \
  --mode rgn_top:shift --out $(3)

chip-view-compare:
	@mkdir -p $(CHIP_VIEW)
	@$(call compare_views,$(CHIP_VIEW_BASE),$(CHIP_VIEW_ECO),$(CHIP_VIEW)) \
	  --base-label "$(CHIP_VIEW_BASE_LABEL)" --eco-label "$(CHIP_VIEW_ECO_LABEL)" \
	  $(if $(CHIP_VIEW_MAX_SHIFT),--max-shift $(CHIP_VIEW_MAX_SHIFT)) $(foreach pin,$(CHIP_VIEW_REACH),--reach '$(pin)')

# doctored copies of the base folder, each with one file changed or taken out
CHIP_VIEW_CASES := $(CHIP_VIEW)/cases
chip_view_copy = rm -rf $(CHIP_VIEW_CASES)/$(1) && mkdir -p $(CHIP_VIEW_CASES)/$(1) && \
  ln -s $(abspath $(CHIP_VIEW_BASE))/* $(CHIP_VIEW_CASES)/$(1)/ && rm $(CHIP_VIEW_CASES)/$(1)/$(2)
chip_view_doctor = $(call chip_view_copy,$(1),$(2)) && $(3) $(CHIP_VIEW_BASE)/$(2) > $(CHIP_VIEW_CASES)/$(1)/$(2)
# the first value of ahb_hrdata[0]'s late clock-to-output rise, up by 10 ps
chip_view_value = sed 's/^ values("2\.13185,/ values("2.14185,/'
# ahb_hrdata[3]'s early rise transition on another load grid: the 0.108 pF point moved to
# 0.0648 pF on the line to the next point, so the table reads as before at every old point
chip_view_table = index($$0, "pin(\"ahb_hrdata[3]\")") {pin = 1} \
  pin && index($$0, "rise_transition(template_115)") {table = 1; print; next} \
  table {split($$0, text, "\""); split(text[2], v, ",")
chip_view_index = awk '$(chip_view_table); \
  v[4] = sprintf("%.5f", v[4] + (0.0648 - 0.108) * (v[5] - v[4]) / 0.072); \
  print "  index_1(\"0.0006319,0.0234,0.039,0.0648,0.18,0.3\");"; \
  printf " values(\"%s,%s,%s,%s,%s,%s\");\n", v[1], v[2], v[3], v[4], v[5], v[6]; table = 0; pin = 0; next} {print}'
# the same table with a 0.0648 pF point added on the line and every value up by 10 ps
chip_view_grid = awk '$(chip_view_table); \
  for (i = 1; i <= 6; i++) v[i] += 0.01; \
  print "  index_1(\"0.0006319,0.0234,0.039,0.0648,0.108,0.18,0.3\");"; \
  printf " values(\"%.5f,%.5f,%.5f,%.5f,%.5f,%.5f,%.5f\");\n", v[1], v[2], v[3], \
    v[3] + (0.0648 - 0.039) * (v[4] - v[3]) / 0.069, v[4], v[5], v[6]; table = 0; pin = 0; next} {print}'

# case, folder, options, expected outcome, pattern the log must hold
chip_view_expect = if $(call compare_views,$(CHIP_VIEW_BASE),$(2),$(CHIP_VIEW_CASES)/$(1).out) $(3) \
    > $(CHIP_VIEW_CASES)/$(1).log 2>&1; then outcome=passed; else outcome=failed; fi; \
  if [ $$outcome = $(4) ] && grep -q -e '$(5)' $(CHIP_VIEW_CASES)/$(1).log; then \
    echo "ok   $(1): $$outcome, $$(grep -m1 -o -e '$(5).*' $(CHIP_VIEW_CASES)/$(1).log)"; \
  else echo "FAIL $(1): $$outcome, expected $(4) with '$(5)' ($(CHIP_VIEW_CASES)/$(1).log)"; status=1; fi;

chip-view-compare-fails:
	@start=$$(date +%s.%N); rm -rf $(CHIP_VIEW_CASES) && mkdir -p $(CHIP_VIEW_CASES) && \
	$(call chip_view_doctor,lef_shape,rgn_path.lef,awk '$$0 == "  PIN bist_done" {pin = 1} \
	  pin && $$1 == "RECT" && !done {$$2 += 0.48; $$4 += 0.48; done = 1} {print}') && \
	$(call chip_view_doctor,def_pin,rgn_top.def,awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} \
	  pins && $$1 == "-" && $$2 == "chip_valid" {pin = 1} pin && $$1 == "+" && $$2 == "PLACED" {$$4 += 1920; pin = 0} {print}') && \
	$(call chip_view_doctor,pin_swap,rgn_top_pins.csv,awk 'NR == 2 {held = $$0; next} {print} NR == 3 {print held}') && \
	$(call chip_view_doctor,arc_removed,rgn_path_typ_1p20V_25C.lib,awk '$$0 == "    pin(\"bist_start\") {" {pin = 1} \
	  pin && $$0 == "      timing() {" {skip = 1; pin = 0} !skip {print} skip && $$0 == "      }" {skip = 0}') && \
	$(call chip_view_copy,missing,rgn_top_shift_fast_1p32V_m40C.lib) && \
	$(call chip_view_doctor,value_moved,rgn_top_slow_1p08V_125C.lib,$(chip_view_value)) && \
	$(call chip_view_doctor,index_moved,rgn_top_slow_1p08V_125C.lib,$(chip_view_index)) && \
	$(call chip_view_doctor,grid_moved,rgn_top_slow_1p08V_125C.lib,$(chip_view_grid)) \
	  || { echo "FAIL the doctored copies could not be made in $(CHIP_VIEW_CASES)"; exit 1; }; \
	status=0; \
	$(call chip_view_expect,lef_shape,$(CHIP_VIEW_CASES)/lef_shape,,failed,pin bist_done port shapes differ) \
	$(call chip_view_expect,def_pin,$(CHIP_VIEW_CASES)/def_pin,,failed,pin chip_valid moved or reshaped) \
	$(call chip_view_expect,pin_swap,$(CHIP_VIEW_CASES)/pin_swap,,failed,same rows in another order) \
	$(call chip_view_expect,arc_removed,$(CHIP_VIEW_CASES)/arc_removed,,failed,1 arc missing: bist_start from core_clk) \
	$(call chip_view_expect,missing,$(CHIP_VIEW_CASES)/missing,,failed,missing: .*rgn_top_shift_fast_1p32V_m40C.lib) \
	$(call chip_view_expect,itself,$(CHIP_VIEW_BASE),,passed,chip view PASS: no arc moved) \
	$(call chip_view_expect,value_moved,$(CHIP_VIEW_CASES)/value_moved,,passed,largest 0.0100 ns at ahb_hrdata\[0\] from fabric_clk rising_edge in rgn_top_slow_1p08V_125C.lib) \
	$(call chip_view_expect,value_bound,$(CHIP_VIEW_CASES)/value_moved,--max-shift 0.005,failed,moved by more than 0.005 ns) \
	$(call chip_view_expect,index_moved,$(CHIP_VIEW_CASES)/index_moved,--max-shift 0.005,passed,largest 0.0000 ns at ahb_hrdata\[3\] from fabric_clk rising_edge sdf_cond) \
	$(call chip_view_expect,grid_bound,$(CHIP_VIEW_CASES)/grid_moved,--max-shift 0.005,failed,moved by more than 0.005 ns: ahb_hrdata\[3\] from fabric_clk rising_edge sdf_cond 1.b1 (0.0100 ns)) \
	echo "chip-view-compare-fails: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	if [ $$status = 0 ]; then echo "chip-view-compare-fails PASS"; else echo "chip-view-compare-fails FAIL"; fi; exit $$status

# the timing-model writer's behind_joint_inputs: its declaration must follow the pins that set it,
# on outputs only, and a pin may gain or lose it only where the change reaches
CHIP_VIEW_JOINT := rgn_top_slow_1p08V_125C.lib
chip_view_from = rm -rf $(CHIP_VIEW_CASES)/$(1) && mkdir -p $(CHIP_VIEW_CASES)/$(1) && \
  ln -s $(abspath $(2))/* $(CHIP_VIEW_CASES)/$(1)/ && rm $(CHIP_VIEW_CASES)/$(1)/$(3) && \
  $(4) $(2)/$(3) > $(CHIP_VIEW_CASES)/$(1)/$(3)
chip_view_declare = $$0 == "  define (same_signal, pin, string);" {print; print "  define (behind_joint_inputs, pin, boolean);"; next}
chip_view_other = grep -v -x "  define (same_signal, pin, string);"
chip_view_joint_on = $$0 == "    pin(\"$(1)\") {" {print; getline; print; print "      behind_joint_inputs : true;"; next}

chip-view-joint-fails:
	@rm -rf $(CHIP_VIEW_CASES) && mkdir -p $(CHIP_VIEW_CASES) && \
	$(call chip_view_from,joint_declared,$(CHIP_VIEW_ECO),$(CHIP_VIEW_JOINT),awk '$(chip_view_declare) {print}') && \
	$(call chip_view_from,joint_undeclared,$(CHIP_VIEW_ECO),$(CHIP_VIEW_JOINT),awk '$(call chip_view_joint_on,ahb_hrdata[8]) {print}') && \
	$(call chip_view_from,joint_input,$(CHIP_VIEW_ECO),$(CHIP_VIEW_JOINT),awk \
	  '$(chip_view_declare) $(call chip_view_joint_on,ahb_hwdata[0]) {print}') && \
	$(call chip_view_from,joint_other_define,$(CHIP_VIEW_ECO),$(CHIP_VIEW_JOINT),$(chip_view_other)) && \
	$(call chip_view_from,joint_dropped,$(CHIP_VIEW_BASE),$(CHIP_VIEW_JOINT),grep -v -e "behind_joint_inputs") \
	  || { echo "FAIL the doctored copies could not be made in $(CHIP_VIEW_CASES)"; exit 1; }; \
	status=0; \
	$(call chip_view_expect,joint_release,$(CHIP_VIEW_ECO),--reach '*',passed,chip view PASS) \
	$(call chip_view_expect,joint_declared,$(CHIP_VIEW_CASES)/joint_declared,--reach '*',failed,declares behind_joint_inputs$(comma) which no pin sets) \
	$(call chip_view_expect,joint_undeclared,$(CHIP_VIEW_CASES)/joint_undeclared,--reach '*',failed,sets behind_joint_inputs on ahb_hrdata\[8\] without declaring it) \
	$(call chip_view_expect,joint_input,$(CHIP_VIEW_CASES)/joint_input,--reach '*',failed,sets behind_joint_inputs on ahb_hwdata\[0\]$(comma) which are not outputs) \
	$(call chip_view_expect,joint_other_define,$(CHIP_VIEW_CASES)/joint_other_define,--reach '*',failed,library header differs.*same_signal) \
	$(call chip_view_expect,joint_dropped,$(CHIP_VIEW_CASES)/joint_dropped,,failed,pin ahb_hrdata\[13\] behind_joint_inputs: true against None) \
	$(call chip_view_expect,joint_dropped_reached,$(CHIP_VIEW_CASES)/joint_dropped,--reach 'ahb_hrdata*',passed,chip view PASS: no arc moved) \
	if [ $$status = 0 ]; then echo "chip-view-joint-fails PASS"; else echo "chip-view-joint-fails FAIL"; fi; exit $$status
.PHONY: chip-view-compare chip-view-compare-fails chip-view-joint-fails

# the top's view marks with behind_joint_inputs exactly the outputs whose timing depends on how
# the timing-model writer times the inputs of a gate that carry one signal: two models of the
# routed top, one with each choice, against the release's view (make joint-inputs-2.4)
JOINT_INPUTS_OUT = $(BUILD)/joint_inputs
joint_inputs_check = python3 scripts/joint_inputs.py --one-by-one $(JOINT_INPUTS_OUT)/$(1)/rgn_top_joint_0.lib \
  --together $(JOINT_INPUTS_OUT)/$(1)/rgn_top_joint_1.lib --view $(2)/rgn_top/views/rgn_top_slow_1p08V_125C.lib

.PHONY: joint-inputs-models-2.0 joint-inputs-models-2.2 joint-inputs-models-2.3 joint-inputs-models-2.4 joint-inputs-2.0 \
  joint-inputs-2.2 joint-inputs-2.3 joint-inputs-2.4 joint-inputs-fails joint-inputs-fails-2.3 joint-inputs-fails-2.4
joint-inputs-models-2.0 joint-inputs-models-2.2 joint-inputs-models-2.3 joint-inputs-models-2.4: joint-inputs-models-%:
	@mkdir -p $(JOINT_INPUTS_OUT)/$*
	@$(call joint_inputs_models,$(BUILD)/release_$(subst .,_,$*),$(JOINT_INPUTS_OUT)/$*)

joint-inputs-2.0 joint-inputs-2.2 joint-inputs-2.3 joint-inputs-2.4: joint-inputs-%: joint-inputs-models-%
	$(call joint_inputs_check,$*,$(BUILD)/release_$(subst .,_,$*))

# release 2.0's view, which marks seven read-data outputs, fails against a later release's models,
# and the later release's, which marks none, against release 2.0's; make joint-inputs-fails takes
# release 2.4
joint-inputs-fails: joint-inputs-fails-2.4
joint-inputs-fails-2.3 joint-inputs-fails-2.4: joint-inputs-fails-%: joint-inputs-models-2.0 joint-inputs-models-%
	@status=0; \
	if $(call joint_inputs_check,$*,$(R20)) > $(JOINT_INPUTS_OUT)/fails_2_0_view_$*.log 2>&1; then \
	  echo "FAIL release 2.0's view passed against release $*'s models"; status=1; \
	elif grep -q "marked but independent of the choice: ahb_hrdata\[13\]" $(JOINT_INPUTS_OUT)/fails_2_0_view_$*.log; then \
	  echo "ok   release 2.0's view fails against release $*'s models: $$(grep -m1 '^FAIL' $(JOINT_INPUTS_OUT)/fails_2_0_view_$*.log)"; \
	else echo "FAIL release 2.0's view fails against release $*'s models, but not on its marks"; status=1; fi; \
	if $(call joint_inputs_check,2.0,$(BUILD)/release_$(subst .,_,$*)) > $(JOINT_INPUTS_OUT)/fails_$*_view.log 2>&1; then \
	  echo "FAIL release $*'s view passed against release 2.0's models"; status=1; \
	elif grep -q "dependent on the choice but not marked: ahb_hrdata\[13\]" $(JOINT_INPUTS_OUT)/fails_$*_view.log; then \
	  echo "ok   release $*'s view fails against release 2.0's models: $$(grep -m1 '^FAIL' $(JOINT_INPUTS_OUT)/fails_$*_view.log)"; \
	else echo "FAIL release $*'s view fails against release 2.0's models, but not on the missing marks"; status=1; fi; \
	exit $$status
