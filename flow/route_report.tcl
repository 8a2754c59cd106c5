# Global route report

report_corners grt {estimate_parasitics -global_routing}
