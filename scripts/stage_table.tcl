# STAGE TABLES
# Endpoints are taken into stages by register name. SRAM access stages are marked sram and stay out of the
# balance window, but their slack must be positive too.
set exponential_stages {
  read       sram  {u_ingress.u_sample_ram_*.read_data*}
  correct    logic {u_ingress.gyro_corrected* u_ingress.accel_corrected*}
  multiply_1 logic {u_preintegrator.u_exponential.g_multiplier*.u_multiplier.stage_rows*}
  multiply_2 logic {u_preintegrator.u_exponential.g_multiplier*.u_multiplier.product*}
  round      logic {u_preintegrator.u_exponential.theta?[0-9]* u_preintegrator.u_exponential.accel_hold*
                    u_preintegrator.u_exponential.square* u_preintegrator.u_exponential.mixed*
                    u_preintegrator.u_exponential.difference* u_preintegrator.u_exponential.theta_squared*
                    u_preintegrator.u_exponential.product_hold* u_preintegrator.u_exponential.velocity_increment*}
  series     logic {u_preintegrator.u_exponential.theta_fourth* u_preintegrator.u_exponential.series_*}
  increment  logic {u_preintegrator.u_exponential.increment* u_preintegrator.u_exponential.jacobian*}
}
set lane_stages {
  read       sram  {u_preintegrator.u_cov_ram_*.read_data*}
  operand    logic {LANE.u_multiplier.stage_rows*}
  product    logic {LANE.u_multiplier.product*}
  accumulate logic {LANE.accumulator*}
  round      logic {LANE.velocity_result* LANE.rotation_result* LANE.position_result*}
  write      sram  {u_preintegrator.u_cov_ram_*.u_sram/A_DIN* u_preintegrator.u_cov_ram_*.u_sram/A_BM*}
}
set lanes 3
set pipelines [list exponential $exponential_stages]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend pipelines lane_$lane [string map [list LANE "u_preintegrator.u_mac_array.g_lane?$lane?.u_lane"] $lane_stages]
}

# The pipeline and stage of an endpoint, or an empty string.
proc pipeline_stage {endpoint} {
  set register [lindex [split $endpoint /] 0]
  foreach {pipeline stages} $::pipelines {
    foreach {stage kind patterns} $stages {
      foreach pattern $patterns {
        if {[string match $pattern $register] || [string match $pattern $endpoint]} { return "$pipeline $stage" }
      }
    }
  }
  return ""
}
