# Tool commands of the flow
