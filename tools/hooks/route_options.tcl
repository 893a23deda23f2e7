# ROUTE TIME LIMIT
# A detailed route that has not closed after this time stops with its
# violations left.
set route_options [list -droute_time_limit $route_time_limit]
