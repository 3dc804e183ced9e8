# Layout tool settings

# Pin the effort, so that reruns repeat
set_effort normal
