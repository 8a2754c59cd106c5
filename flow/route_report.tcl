# Global route report

report_corners grt -global_routing
