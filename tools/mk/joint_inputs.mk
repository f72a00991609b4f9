# the top's slow model of a build written twice, with the layout tool timing the inputs of a gate
# that carry one signal one by one (0) and as switching together (1): build, output folder
joint_inputs_models = for choice in 0 1; do \
  BUILD=$(1) LEVEL=rgn_top SDC=$(SDC_rgn_top) CORNER=slow JOINT_INPUTS=$$choice \
  OUT=$(2)/rgn_top_joint_$$choice.lib $(call layout_check,tools/joint_inputs.tcl) > $(2)/rgn_top_joint_$$choice.log 2>&1 \
  || { echo "FAIL the model with choice $$choice was not written ($(2)/rgn_top_joint_$$choice.log)"; exit 1; }; done
